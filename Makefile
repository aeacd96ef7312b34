# fragments are added as each part of the flow lands
-include model/model.mk
-include tools/tools.mk
-include flow/flow.mk
