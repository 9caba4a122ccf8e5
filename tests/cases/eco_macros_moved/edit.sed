# the ring base memory one site to the east
/u_base_mem.*u_macro fakeregfile_32x46/ s/FIXED ( [0-9]* /FIXED ( 96552 /
