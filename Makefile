include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include eco/eco.mk
include flow/handoff.mk
include ci.mk
-include model/model.mk
-include checks/checks.mk
