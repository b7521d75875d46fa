include tools/tools.mk
include flow/flow.mk
-include model/model.mk
