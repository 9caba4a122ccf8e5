# turn the low transmit buffer around, so that its pins face away from its logic
/u_buf_lo.*u_macro fakeregfile_128x64/ s/) N ;/) FN ;/
# move the transmit valid pin into the west half of the north edge
/^ *- sw_tx_valid /,/;/ s/FIXED ( [0-9]* /FIXED ( 20016 /
