# target check-targets
# file dmig_port/final.def
# expect FAIL  dmig_port_slvt_share
/^COMPONENTS /,/^END COMPONENTS/s/\(- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)[RL] /\1SL /
