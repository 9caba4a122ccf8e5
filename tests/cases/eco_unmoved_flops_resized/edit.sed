# every SDFHx1 resized in place, which counts as moved
/^COMPONENTS /,/^END COMPONENTS/ s/^\( *- [^ ]* \)SDFHx1_ASAP7_75t_/\1SDFHx2_ASAP7_75t_/
