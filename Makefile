SIGNOFF_CONFIG := signoff/loach_pfe.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci check-function check-early check-floorplan signoff clean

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

# full sign-off, outside CI
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff
