# every per-ring cell of the ring manager moved into the east half
/^ *- u_ring_mgr\\\/ring\\\[/ s/PLACED ( [0-9]* /PLACED ( 200000 /
