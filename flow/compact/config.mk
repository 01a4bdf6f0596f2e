export COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOORPLAN_DIR ?= $(COMPACT_DIR)
include $(COMPACT_DIR)/../config.mk

# COMPACT OUTLINE
# The SRAM pairs are turned a quarter, so their supply pins run east to west and their pins face
# vertical channels. The grid, the array edge bands and the channel registers follow that.
export PDN_TCL = $(COMPACT_DIR)/pdn.tcl
export POST_TAPCELL_TCL = $(COMPACT_DIR)/post_tapcell.tcl
export POST_CTS_TCL = $(COMPACT_DIR)/post_cts.tcl

