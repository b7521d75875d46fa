# target check-macro-markers
# file signoff/dmig_port/report.json
# expect has no drc check
s/"drc": {/"drc_gone": {/
