# the high descriptor memory mirrored in place
/u_desc_hi.*u_macro fakeregfile_128x64/ s/) N ;/) FN ;/
