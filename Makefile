SIGNOFF_CONFIG := signoff/loach_pfe.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci check-function check-early check-floorplan signoff clean picture

all: place

include flow/flow.mk

# checks of every landing
ci: check-function check-early check-floorplan

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

check-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(FLOOR_CHECK)

# full sign-off, outside CI (the flow ends at detailed placement for now)
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff

# layout picture for the README
picture: place
	openroad -no_init -exit scripts/write_placed_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/placed.def runs/trial_placement.png 600
