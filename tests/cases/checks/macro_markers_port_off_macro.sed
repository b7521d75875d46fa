# target check-macro-markers
# file signoff/dmig_port/drc/violations.txt
# expect lies on no macro pin edge
0,/^M4\.S\.2 /s/^M4\.S\.2 [0-9.]* \([0-9.]*\) [0-9.]* /M4.S.2 60.1 \1 60.1 /
