CASES := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export ADDITIONAL_LEFS = $(CASES)/rcu_bank_abstract.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
