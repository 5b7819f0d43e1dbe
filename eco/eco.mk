# Late kit update ECO

ECO_KIT = build/eco
BANNED_CELLS = $(ECO_KIT)/banned_cells.txt

.PHONY: eco-kit

# Banned masters
eco-kit:
	$(call stage,$(BANNED_CELLS),eco/banned_cells.py $(SLOW_LIBS),python3 eco/banned_cells.py --out $(BANNED_CELLS) $(SLOW_LIBS),$(ECO_KIT)/logs/banned_cells.log)
	@tail -3 $(ECO_KIT)/logs/banned_cells.log
