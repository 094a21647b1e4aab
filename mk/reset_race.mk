# ----------------------------------------------------------------------
# reset_race.mk
# Gate-level core reset sweep across APB accesses
# ----------------------------------------------------------------------

RACE_OUT         ?= build/reset-race
RACE_BAD_SOURCE   = build/source-release11
RACE_BAD_PATCHES  = $(filter-out eco/release12-rtl.patch,$(SOURCE_PATCHES))

.PHONY: reset-race reset-race-bad

reset-race: source
	RACE_DESIGN=$(DESIGN_JSON) RACE_TB=$(SOURCE_DIR)/tb/reset_race_tb.v scripts/reset_race.sh $(RACE_OUT)

# Release 1.1 RTL, without the release 1.2 RTL patch, must leave some
# access of the sweep without pready
reset-race-bad:
	$(MAKE) source SOURCE_DIR=$(RACE_BAD_SOURCE) SOURCE_PATCHES="$(RACE_BAD_PATCHES)"
	! RACE_DESIGN=$(RACE_BAD_SOURCE)/design.json RACE_TB=$(RACE_BAD_SOURCE)/tb/reset_race_tb.v \
	  scripts/reset_race.sh $(RACE_OUT)-bad
	grep -q ' [1-9][0-9]* without pready' $(RACE_OUT)-bad/reset_race.log
