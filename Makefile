export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
SHELL := /bin/bash

.PHONY: all bench mutants early xcheck xcheck-test spef-split-test pictures pictures-routed signoff views ci clean FORCE

all: part-place top-place

include flow/salmon_part.mk
include flow/salmon_top.mk
include flow/checks.mk
include flow/views.mk

# stamps follow the content of their inputs, so a fresh checkout rebuilds nothing that is already built
%.sha: FORCE
	@scripts/stamp.sh $@ $(STAMP_INPUTS)

FORCE:

bench:
	signoff run signoff/salmon_part.toml --only design,bench --out build/signoff/bench_part
	signoff run signoff/salmon_top.toml --only design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/salmon_part.toml --only mutants -j 4 --out build/signoff/mutants_part
	signoff run signoff/salmon_top.toml --only mutants -j 4 --out build/signoff/mutants_top

early: part-place top-synth
	signoff run signoff/salmon_part.toml --early build/salmon_part/3_place.odb -j 4 --out build/signoff/early_part
	signoff run signoff/salmon_top.toml --early build/salmon_top/1_synth.v -j 4 --out build/signoff/early_top

# no control output may be unknown after reset, and a dropped reset must be caught
xcheck:
	scripts/x_after_reset.sh build/xcheck

xcheck-test:
	! scripts/x_after_reset.sh build/xcheck_bad tests/cases/x_unreset_fire.patch
	grep -q '^X CHECK FAIL' build/xcheck_bad/x.log

# bad case of the ECO stage's list of nets with a split extraction: of the case's two nets, only the one with a
# pin outside the driver's network is listed, and --check fails on it
spef-split-test:
	! python3 scripts/spef_split.py --check tests/cases/spef_split.spef > build/spef_split_test.txt
	test "$$(cat build/spef_split_test.txt)" = split

ci:
	bash .ci/run

clean:
	rm -rf build/salmon_part build/salmon_top build/signoff build/xcheck build/xcheck_bad

# layout pictures for the run records, committed with this generator
pictures: part-place top-place
	scripts/picture.sh build/salmon_part/3_place.odb runs/salmon_part_place.png
	scripts/picture.sh build/salmon_top/5_place.odb runs/salmon_top_place.png build/salmon_top/part/salmon_part.lef build/pictures/salmon_part_place/layout.def

# routed pictures, the top with the partition's own layout in each instance
pictures-routed: part-final top-gds
	scripts/picture.sh build/salmon_part/6_final.odb runs/salmon_part_route.png
	scripts/picture.sh build/salmon_top/11_final.odb runs/salmon_top_route.png build/salmon_top/part/salmon_part.lef build/pictures/salmon_part_route/layout.def

# every level from the checkout to GDS, then sign-off and the project's own checks; with -j 2 the partition's
# sign-off runs beside the top's flow. Both runs record their figures in runs/signoff.csv, and the partition's run
# stays under build/signoff, where the top's levels check finds it
SIGNOFF_LOGS = build/signoff/logs

$(SIGNOFF_LOGS)/salmon_part.log: $(PART_BUILD)/6_final.gds $(PART_BUILD)/6_final.spef
	mkdir -p $(@D)
	-signoff run signoff/salmon_part.toml -j 6 --record > $@ 2>&1
	tail -n 1 $@

$(SIGNOFF_LOGS)/salmon_top.log: $(TOP_BUILD)/11_final.gds $(TOP_PART_VIEWS)/salmon_part_typ.lib $(SIGNOFF_LOGS)/salmon_part.log
	-signoff run signoff/salmon_top.toml -j 8 --record > $@ 2>&1
	tail -n 1 $@

signoff: $(SIGNOFF_LOGS)/salmon_part.log $(SIGNOFF_LOGS)/salmon_top.log
	$(MAKE) -k part-trunk top-trunk part-trunk-test top-keepout-final top-antenna top-antenna-test xcheck scan-shift scan-shift-test scan-shift-spare-test \
	  flat-timing flat-timing-test flat-timing-apart-test views view-hold view-hold-test \
	  part-decap top-decap part-decap-test top-decap-test part-spares top-spares spares-test \
	  CHECK_PART_DB=$(PART_BUILD)/6_final.odb CHECK_TOP_DB=$(TOP_BUILD)/11_final.odb \
	  FLAT_PART_PARASITICS=build/signoff/salmon_part/parasitics FLAT_TOP_PARASITICS=build/signoff/salmon_top/parasitics
	tail -q -n 1 $^
	test $$(grep -c '^SIGNOFF PASS' $^ | awk -F: '{ total += $$2 } END { print total }') -eq 2
