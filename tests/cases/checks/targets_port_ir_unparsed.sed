# target check-targets
# file signoff/dmig_port/report.json
# expect unparsed ir item
s/"text": "[0-9.]* % (at most 1)/"text": "no figure (at most 1)/
