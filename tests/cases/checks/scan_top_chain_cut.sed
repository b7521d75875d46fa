# target check-scan-top
# file dmig_top/final.v
# expect scan loads after
/^ SDFHx1_ASAP7_75t_R \\u_sequencer\.commit_dpn\[0\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
