# Make rules of the late change at the RTL, model and bench level.
# Included from the Makefile, or run alone: make -f eco/eco.mk eco-bench ECO_OUT=build/eco

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ECO_OUT ?= build/eco
ECO_CORES ?= 4
ECO_ROOT := $(abspath $(ECO_OUT))
ECO_SRC := $(ECO_ROOT)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TEST_PATCHES := eco/model.patch eco/bench.patch

.PHONY: eco-src eco-bench eco-base-bench eco-catch eco-synth eco-rtl

# A copy of the frozen sources with some of the patches, and its vectors
# Besides rtl/, model/ and tb/, the copy holds what the sign-off command's design and
# bench checks read, so that the command runs from the copy's root as from ours.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)/doc $(1)/flow
	cp -r rtl model tb tests designs signoff constraints $(1)/
	cp doc/plan.rst $(1)/doc/
	cp flow/settings.tcl $(1)/flow/
	for patch in $(2); do patch -p1 --batch --forward --quiet -d $(1) < $$patch || exit 1; done
	cd $(1) && python3 model/encap_model.py --self-test
	cd $(1) && python3 model/gen_vectors.py
endef

# Both levels' benches, by the sign-off command's design and bench checks
define eco_benches
	for level in encap_slice srv6_encap; do \
	  (cd $(1) && signoff run signoff/$$level.toml --only design,bench -j $(ECO_CORES) --out $(2)/$$level) || exit 1; \
	done
endef

# The late change's sources: every patch applied
eco-src:
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_TEST_PATCHES))

# The late change's benches on its RTL
eco-bench: eco-src
	$(call eco_benches,$(ECO_SRC),$(ECO_ROOT)/bench)

# The base benches, unchanged, on the base RTL
eco-base-bench:
	$(call eco_benches,$(CURDIR),$(ECO_ROOT)/base_bench)

# The late change's benches on the base RTL must fail, and its mixed-length runs with them
eco-catch:
	$(call eco_copy,$(ECO_ROOT)/base_rtl/src,$(ECO_TEST_PATCHES))
	for level in encap_slice srv6_encap; do \
	  log=$(ECO_ROOT)/base_rtl/$$level.log; \
	  if (cd $(ECO_ROOT)/base_rtl/src && signoff run signoff/$$level.toml --only design,bench -j $(ECO_CORES) \
	      --out $(ECO_ROOT)/base_rtl/$$level) > $$log 2>&1; then \
	    echo "eco-catch: the late change's $$level bench passes on the base RTL"; exit 1; \
	  fi; \
	  grep -E '^(PASS|FAIL) +bench|^SIGNOFF' $$log | cut -c1-100; \
	  grep -h '^ERROR.*mixed: ' $(ECO_ROOT)/base_rtl/$$level/bench/run.test=mixed.log \
	    || { echo "eco-catch: no directed case failed in the $$level run test=mixed"; exit 1; }; \
	done

# Synthesis of the slice in both revisions by the project's script, and the difference
eco-synth: eco-src
	mkdir -p $(ECO_ROOT)/synth
	cd $(ECO_SRC) && DESIGN=encap_slice OUT=$(ECO_ROOT)/synth/encap_slice TMPDIR=/tmp \
	  yosys -c $(CURDIR)/flow/scripts/synth.tcl > $(ECO_ROOT)/synth/encap_slice.log 2>&1 \
	  || { tail -n 30 $(ECO_ROOT)/synth/encap_slice.log; exit 1; }
	DESIGN=encap_slice OUT=$(ECO_ROOT)/synth/base/encap_slice TMPDIR=/tmp \
	  yosys -c flow/scripts/synth.tcl > $(ECO_ROOT)/synth/base.log 2>&1 \
	  || { tail -n 30 $(ECO_ROOT)/synth/base.log; exit 1; }
	for figure in cells logic_cells flops clock_gates cells_L cells_R; do \
	  base=$$(awk -v name=$$figure '$$1 == name { print $$2 }' $(ECO_ROOT)/synth/base/encap_slice/synth_stat.txt); \
	  late=$$(awk -v name=$$figure '$$1 == name { print $$2 }' $(ECO_ROOT)/synth/encap_slice/synth_stat.txt); \
	  [ -n "$$base" ] && [ -n "$$late" ] || { echo "eco-synth: no figure $$figure"; exit 1; }; \
	  echo "$$figure base $$base late_change $$late difference $$((late - base))"; \
	done | tee $(ECO_ROOT)/synth/difference.txt
	grep -oE '^ *DFFHQNx[0-9]_ASAP7_75t_[LR] +[^ ]+' $(ECO_ROOT)/synth/base/encap_slice/synth.v \
	  | awk '{ print $$2 }' | sort > $(ECO_ROOT)/synth/base_flops.txt
	grep -oE '^ *DFFHQNx[0-9]_ASAP7_75t_[LR] +[^ ]+' $(ECO_ROOT)/synth/encap_slice/synth.v \
	  | awk '{ print $$2 }' | sort > $(ECO_ROOT)/synth/late_change_flops.txt
	comm -13 $(ECO_ROOT)/synth/base_flops.txt $(ECO_ROOT)/synth/late_change_flops.txt > $(ECO_ROOT)/synth/added_flops.txt
	comm -23 $(ECO_ROOT)/synth/base_flops.txt $(ECO_ROOT)/synth/late_change_flops.txt > $(ECO_ROOT)/synth/removed_flops.txt
	echo "flops added: $$(wc -l < $(ECO_ROOT)/synth/added_flops.txt)"; cat $(ECO_ROOT)/synth/added_flops.txt
	[ ! -s $(ECO_ROOT)/synth/removed_flops.txt ] \
	  || { echo "eco-synth: flops of the base revision missing:"; cat $(ECO_ROOT)/synth/removed_flops.txt; exit 1; }

# Everything at this level
eco-rtl: eco-base-bench eco-bench eco-catch eco-synth
