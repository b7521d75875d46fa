# target check-scan-top
# remove dmig_port/final.v
# expect missing build
