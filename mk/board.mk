# BOARD TIMING SHEET
# The sheet's tables are written from the last flat timing run, so run make flat-timing first.
BOARD_SHEET ?= doc/board_timing.rst
BOARD_ARGS   = --flat $(VERIFY_DIR)/flat --sheet $(BOARD_SHEET)

.PHONY: board-timing check-board-timing
board-timing:
	python3 scripts/board_timing.py $(BOARD_ARGS) --write

check-board-timing:
	python3 scripts/board_timing.py $(BOARD_ARGS) --self-test
	python3 scripts/board_timing.py $(BOARD_ARGS) --check
