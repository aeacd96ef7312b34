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
# The tile is mapped for the 800 MHz period in both grades. Mapped for 1,111 ps it took 139 more
# cells and drew 0.10 mW more at 900 MHz, over the power goal, while the 800 MHz map misses 25
# endpoints at 1,111 ps by at most 72 ps, which placement and repair against the grade's own
# constraints close.
TILE_SYNTH_SDC ?= constraints/pec_tile_func.sdc
CLUSTER_SDC ?= constraints/$(CLUSTER_LEVEL)_func.sdc
