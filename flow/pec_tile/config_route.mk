# the stages from the clock tree on take the placement's settings and then their own, which the
# placement must not see, since the floorplan's repair reads the same margins
include $(dir $(DESIGN_CONFIG))config.mk
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
