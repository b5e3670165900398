FSI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../../..)
PART_VIEWS := $(FSI_ROOT)/build/grade/fsi_part
include $(FSI_ROOT)/flow/fsi_top/config.mk

# GRADE TRIAL
# The top's own flow with the trial partition's views and the trial's constraints, which
# scripts/period_sdc.py writes under build/grade.
GRADE_BUILD = $(FSI_ROOT)/build/grade
export SDC_FILE = $(GRADE_BUILD)/flow/fsi_top/flow.sdc
export LEVEL_FLOW_SDC = $(GRADE_BUILD)/flow/fsi_top/flow.sdc
export ROUTE_MODES = func $(GRADE_BUILD)/flow/fsi_top/flow.sdc shift $(GRADE_BUILD)/constraints/fsi_top.shift.sdc
