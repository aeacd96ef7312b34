# the speed grade: 800 MHz, the default, or 900 MHz, each with its own build folder, constraints and
# sign-off configurations, from one RTL
GRADE ?= 800
ifeq ($(GRADE),800)
GRADE_SUFFIX :=
BUILD := build
else ifeq ($(GRADE),900)
GRADE_SUFFIX := _900
BUILD := build/900
else
$(error GRADE is 800 or 900, not $(GRADE))
endif
GRADE_PERIOD := $(shell python3 scripts/grades.py --period $(GRADE))
TILE_LEVEL := pec_tile$(GRADE_SUFFIX)
CLUSTER_LEVEL := pec_cluster$(GRADE_SUFFIX)
TILE_SDC ?= constraints/$(TILE_LEVEL)_func.sdc
CLUSTER_SDC ?= constraints/$(CLUSTER_LEVEL)_func.sdc
