# let the pending receive credits keep their value through reset, so that they start unknown
s/pend_q <= {RINGS{1'b0}};/pend_q <= pend_q;/
