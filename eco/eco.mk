# Release 1.2: the pipe status register, taken into the signed release 1.1 layout as a functional
# ECO. The frozen RTL, benches and flow stay as they are; the patches in eco/ apply to a copy.
ECO_CONFIG := signoff/loach_pfe_eco.toml
eco_work   := build/eco
eco_src    := $(eco_work)/src
eco_patches := eco/status_rtl.patch $(wildcard eco/status_bench.patch)

.PHONY: eco-source eco-function

eco-source: $(eco_src)/patched.ok

$(eco_src)/patched.ok: $(eco_patches) $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*)
	rm -rf $(eco_src)
	mkdir -p $(eco_src)
	cp -r rtl tb models $(eco_src)/
	for patch in $(eco_patches); do patch -d $(eco_src) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	touch $@

eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function
