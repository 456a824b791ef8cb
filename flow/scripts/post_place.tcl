# Port buffers and repair cells are placed after the grid was built: join their
# supply pins to it.
global_connect
