# target check-targets
# file signoff/dmig_port/report.json
# expect is stale
s/^\(  "build\/dmig_port\/final\.def": "\)[0-9a-f]*"/\10000000000000000000000000000000000000000000000000000000000000000"/
