# the tap cell at the west end of the first row one site to the east
/^COMPONENTS /,/^END COMPONENTS/ s/\(TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( \)1080 540 \()\)/\11134 540 \2/
