VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sta_util_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 40 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 40 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 0 1080 N DO 40 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 0 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 0 1620 N DO 40 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 0 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
- flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
- flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
- flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
- flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
- flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
- flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
- flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
- flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
- flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
- flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
- flop_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- flop_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
- flop_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
- flop_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
END COMPONENTS
END DESIGN
