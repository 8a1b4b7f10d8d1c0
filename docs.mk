DOCS_DIR ?= $(CURDIR)/build/docs
DOCS_LANE_DB ?= $(CURDIR)/build/tfs_lane/eco/6_final.odb
DOCS_TOP_DB ?= $(CURDIR)/build/tfs_top/tap/6_final.odb
DOCS_BUMPS ?= $(CURDIR)/bumps/tfs_top_bumps.csv
BUMP_PICTURE ?= runs/tfs_top_bumps.png

.PHONY: docs pin-tables grid-tables bump-picture

docs: pin-tables grid-tables bump-picture

# pins, outline and block placement of each level's signed-off database
pin-tables:
	mkdir -p $(DOCS_DIR)
	PINS_DB=$(DOCS_LANE_DB) PINS_DIR=$(DOCS_DIR) openroad -no_splash -no_init -threads 1 -exit \
	  scripts/pin_table.tcl > $(DOCS_DIR)/tfs_lane_pins.log 2>&1 \
	  || { tail -n 5 $(DOCS_DIR)/tfs_lane_pins.log; exit 1; }
	PINS_DB=$(DOCS_TOP_DB) PINS_DIR=$(DOCS_DIR) openroad -no_splash -no_init -threads 1 -exit \
	  scripts/pin_table.tcl > $(DOCS_DIR)/tfs_top_pins.log 2>&1 \
	  || { tail -n 5 $(DOCS_DIR)/tfs_top_pins.log; exit 1; }
	grep -h "^OUTLINE\|^ROW\|^SUPPLY" $(DOCS_DIR)/tfs_lane_pins.log $(DOCS_DIR)/tfs_top_pins.log

# supply straps and via arrays of each level, and the top's M9 straps under the bump map
grid-tables:
	mkdir -p $(DOCS_DIR)
	GRID_DB=$(DOCS_LANE_DB) GRID_DIR=$(DOCS_DIR) openroad -no_splash -no_init -threads 1 -exit \
	  scripts/grid_table.tcl > $(DOCS_DIR)/tfs_lane_grid.log 2>&1 \
	  || { tail -n 5 $(DOCS_DIR)/tfs_lane_grid.log; exit 1; }
	GRID_DB=$(DOCS_TOP_DB) GRID_DIR=$(DOCS_DIR) GRID_BUMPS=$(DOCS_BUMPS) openroad -no_splash -no_init \
	  -threads 1 -exit scripts/grid_table.tcl > $(DOCS_DIR)/tfs_top_grid.log 2>&1 \
	  || { tail -n 5 $(DOCS_DIR)/tfs_top_grid.log; exit 1; }
	grep -h "^BUMP\|^FAIL" $(DOCS_DIR)/tfs_top_grid.log
	! grep -q "^FAIL" $(DOCS_DIR)/tfs_lane_grid.log $(DOCS_DIR)/tfs_top_grid.log

bump-picture: pin-tables grid-tables
	$(PYTHON_EXE) scripts/bump_picture.py $(DOCS_DIR)/tfs_top_outline.csv $(DOCS_DIR)/tfs_top_grid.csv \
	  $(DOCS_BUMPS) $(BUMP_PICTURE)
