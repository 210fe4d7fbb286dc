CHECK_PART_DB ?= $(PART_BUILD)/3_place.odb
CHECK_TOP_DB ?= $(TOP_BUILD)/5_place.odb
CHECK_NETLISTS ?= build/netlists
CHECK_PART_NETLIST ?= $(CHECK_NETLISTS)/salmon_part.v
CHECK_TOP_NETLIST ?= $(CHECK_NETLISTS)/salmon_top.v
SCAN_BUILD ?= build/scan_shift
FLAT_BUILD ?= build/flat_timing
FLAT_PART_PARASITICS ?=
FLAT_TOP_PARASITICS ?=

.PHONY: check-netlists scan-shift scan-shift-part scan-shift-top scan-shift-test flat-timing flat-timing-test flat-timing-apart-test

# netlists written from the databases
check-netlists: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

WRITE_NETLIST = openroad -no_init -exit <(printf 'read_db %s\nwrite_verilog %s\n' $< $@.part) > $(@:.v=.log) && mv $@.part $@

$(CHECK_NETLISTS)/stamps/salmon_part.sha: STAMP_INPUTS = $(CHECK_PART_DB)
$(CHECK_NETLISTS)/salmon_part.v: $(CHECK_PART_DB) $(CHECK_NETLISTS)/stamps/salmon_part.sha
	$(WRITE_NETLIST)

$(CHECK_NETLISTS)/stamps/salmon_top.sha: STAMP_INPUTS = $(CHECK_TOP_DB)
$(CHECK_NETLISTS)/salmon_top.v: $(CHECK_TOP_DB) $(CHECK_NETLISTS)/stamps/salmon_top.sha
	$(WRITE_NETLIST)

# scan shift through every chain
scan-shift: scan-shift-part scan-shift-top

scan-shift-part: $(CHECK_PART_NETLIST)
	scripts/scan_shift.sh $(SCAN_BUILD)/part $(CHECK_PART_NETLIST)

scan-shift-top: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	scripts/scan_shift.sh $(SCAN_BUILD)/top $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

# a partition whose first scan flip-flop has its scan input tied low must fail on exactly one chain
scan-shift-test: $(CHECK_PART_NETLIST)
	mkdir -p $(SCAN_BUILD)/broken_chain
	tests/cases/scan_broken_chain.sh $(CHECK_PART_NETLIST) $(SCAN_BUILD)/broken_chain/salmon_part.v
	! scripts/scan_shift.sh $(SCAN_BUILD)/broken_chain/run $(SCAN_BUILD)/broken_chain/salmon_part.v
	grep -q '^SCAN FAIL 1 of 4 chains$$' $(SCAN_BUILD)/broken_chain/run/shift.log
	grep '^CHAIN [0-9] MISS' $(SCAN_BUILD)/broken_chain/run/shift.log

# flat timing in sta, one corner a session, with each level's SPEF from its signoff run once routed
FLAT_CORNERS = slow fast
FLAT_REPORTS = $(FLAT_CORNERS:%=$(FLAT_BUILD)/%.txt)
FLAT_SPEF_slow = slow_1p08V_125C.spef
FLAT_SPEF_fast = fast_1p32V_m40C.spef

# met only with setup and hold slack at or above zero at both corners
flat-timing: $(FLAT_REPORTS)
	grep -h '^FLAT ' $^
	awk '/^FLAT / { if ($$4 + 0 < 0 || $$6 + 0 < 0) missed = 1 } END { exit missed }' $^

$(FLAT_CORNERS:%=$(FLAT_BUILD)/stamps/%.sha): STAMP_INPUTS = scripts/flat_timing.tcl scripts/flat_spef.py constraints/salmon_top.sdc \
  constraints/grade1.tcl $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) \
  $(if $(FLAT_PART_PARASITICS),$(FLAT_PART_PARASITICS)/$(FLAT_SPEF_$(basename $(notdir $@)))) \
  $(if $(FLAT_TOP_PARASITICS),$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_$(basename $(notdir $@))))
# the stamp reads the netlists, so they are written first (under -j 2 they were not, in run 14)
$(FLAT_CORNERS:%=$(FLAT_BUILD)/stamps/%.sha): $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
$(FLAT_REPORTS): $(FLAT_BUILD)/%.txt: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(FLAT_BUILD)/stamps/%.sha
	FLAT_CORNER=$* FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_MERGED_SPEF=$(FLAT_BUILD)/$*_joined.spef \
	  FLAT_PART_SPEF=$(if $(FLAT_PART_PARASITICS),$(FLAT_PART_PARASITICS)/$(FLAT_SPEF_$*)) \
	  FLAT_TOP_SPEF=$(if $(FLAT_TOP_PARASITICS),$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_$*)) \
	  sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > $@.part 2>&1
	grep -q '^FLAT $* ' $@.part
	mv $@.part $@

# the two levels' SPEFs swapped: the partition's SPEF connects no partition, and the flat timing must stop
flat-timing-test: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(FLAT_BUILD)/swapped
	! FLAT_CORNER=slow FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_MERGED_SPEF=$(FLAT_BUILD)/swapped/joined.spef \
	  FLAT_PART_SPEF=$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_slow) FLAT_TOP_SPEF=$(FLAT_PART_PARASITICS)/$(FLAT_SPEF_slow) \
	  sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > $(FLAT_BUILD)/swapped/slow.txt 2>&1
	grep -q 'connects no instance of salmon_part' $(FLAT_BUILD)/swapped/slow.txt
	! grep -q '^FLAT ' $(FLAT_BUILD)/swapped/slow.txt

# the two levels' SPEFs read apart leave each partition output's driver without the top's part of its net, and
# the boundary check must stop the flat timing
flat-timing-apart-test: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(FLAT_BUILD)/apart
	! FLAT_READ_APART=1 FLAT_CORNER=fast FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_MERGED_SPEF=$(FLAT_BUILD)/apart/joined.spef \
	  FLAT_PART_SPEF=$(FLAT_PART_PARASITICS)/$(FLAT_SPEF_fast) FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_fast) \
	  sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > $(FLAT_BUILD)/apart/fast.txt 2>&1
	grep -q 'nets at partition pins carry less wire than the top' $(FLAT_BUILD)/apart/fast.txt
	! grep -q '^FLAT ' $(FLAT_BUILD)/apart/fast.txt
