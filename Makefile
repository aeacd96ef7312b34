# fragments are added as each part of the flow lands
-include model/model.mk
-include tools/tools.mk
-include tools/flow.mk
-include flow/flow.mk
