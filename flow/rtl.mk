RTL_DIR ?= rtl

TOP_UNITS = rlog_top write_ingress spine_stage lane_select commit_sequencer replay_merge register_port

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
TOP_ONLY_FILES = $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TOP_UNITS)))
SLICE_RTL_FILES = $(filter-out $(TOP_ONLY_FILES),$(RTL_FILES))
