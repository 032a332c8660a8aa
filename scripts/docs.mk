# PIN TABLES
# The integration notes include a pin table of each revision, written from its
# final DEF. The DEFs are read as they stand and are no prerequisites, because
# make would otherwise rebuild a stale layout stage before the table is written.
PIN_TABLE_BASE_DEF ?= build/flow/layout/final.def
PIN_TABLE_NARROW_DEF ?= build/narrow/layout/final.def

.PHONY: pin-tables
pin-tables:
	python3 scripts/pin_table.py $(PIN_TABLE_BASE_DEF) doc/pins_base.rst
	python3 scripts/pin_table.py $(PIN_TABLE_NARROW_DEF) doc/pins_narrow.rst
