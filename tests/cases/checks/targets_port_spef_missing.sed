# target check-targets
# remove dmig_port/final.spef
# expect final.spef is missing
