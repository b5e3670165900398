FSI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../../..)
include $(FSI_ROOT)/flow/fsi_part/config.mk

# GRADE TRIAL
# The partition's own flow with the trial's constraints, which scripts/period_sdc.py writes
# under build/grade.
GRADE_BUILD = $(FSI_ROOT)/build/grade
export SDC_FILE = $(GRADE_BUILD)/flow/fsi_part/flow.sdc
export LEVEL_FLOW_SDC = $(GRADE_BUILD)/flow/fsi_part/flow.sdc
export ROUTE_MODES = func $(GRADE_BUILD)/flow/fsi_part/flow.sdc shift $(GRADE_BUILD)/constraints/fsi_part.shift.sdc
