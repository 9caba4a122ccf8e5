# a receive stage memory left free to move
/u_stage_b0_hi.*u_macro fakeregfile_128x64/ s/+ FIXED /+ PLACED /
