
PART_BUILD ?= build/salmon_part
PART_FLOW = flow/salmon_part
PART_JSON ?= designs/salmon_part.json
PART_ORFS = $(PART_BUILD)/orfs/results/ihp-sg13g2/salmon_part/base
PART_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_JSON))
PART_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PART_OPENROAD = PART_BUILD=$(PART_BUILD) openroad -threads 8 -exit -no_init
PART_SETUP = $(PART_FLOW)/setup.tcl constraints/salmon_part.sdc constraints/grade1.tcl

.PHONY: part-synth part-floorplan part-scan part-pdn part-place part-check part-check-test part-fault-test
.PHONY: part-cts part-global-route part-route part-final part-trunk part-trunk-test part-check-spare-test part-stitch-spare-test

part-synth: $(PART_BUILD)/1_synth.v
part-floorplan: $(PART_BUILD)/2_1_floorplan.odb
part-scan: $(PART_BUILD)/2_2_scan.odb
part-pdn: $(PART_BUILD)/2_3_pdn.odb
part-place: $(PART_BUILD)/3_place.odb
part-cts: $(PART_BUILD)/4_cts.odb
part-global-route: $(PART_BUILD)/5_1_grt.odb
part-route: $(PART_BUILD)/5_route.odb
part-final: $(PART_BUILD)/6_final.gds $(PART_BUILD)/6_final.spef

# the netlist must keep the three SRAMs and the clock gates of the RTL
$(PART_BUILD)/stamps/1_synth.sha: STAMP_INPUTS = $(PART_JSON) $(PART_RTL) $(PART_FLOW)/config.mk constraints/salmon_part.sdc
$(PART_BUILD)/1_synth.v: $(PART_BUILD)/stamps/1_synth.sha
	rm -rf $(PART_BUILD)/orfs
	mkdir -p $(PART_BUILD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_FLOW)/config.mk DESIGN_JSON=$(PART_JSON) \
	  WORK_HOME=$(PART_BUILD)/orfs NUM_CORES=4 $(PART_ORFS)/1_2_yosys.v
	test $$(grep -c '^ *$(PART_SRAM) ' $(PART_ORFS)/1_2_yosys.v) -eq 3
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(PART_SRAM)_typ_1p20V_25C.lib; \
	  read_slang --top salmon_part $(PART_RTL); flatten; \
	  select -assert-count $$(grep -c '^ *sg13g2_slgcp_1 ' $(PART_ORFS)/1_2_yosys.v) t:sg13g2_slgcp_1"
	cp $(PART_ORFS)/1_2_yosys.v $@

$(PART_BUILD)/stamps/2_1_floorplan.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/floorplan.tcl
$(PART_BUILD)/2_1_floorplan.odb: $(PART_BUILD)/1_synth.v $(PART_BUILD)/stamps/2_1_floorplan.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/2_1_floorplan.log $(PART_FLOW)/floorplan.tcl

$(PART_BUILD)/stamps/2_2_scan.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/scan.tcl
$(PART_BUILD)/2_2_scan.odb: $(PART_BUILD)/2_1_floorplan.odb $(PART_BUILD)/stamps/2_2_scan.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/2_2_scan.log $(PART_FLOW)/scan.tcl

$(PART_BUILD)/stamps/2_3_pdn.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/pdn.tcl
$(PART_BUILD)/2_3_pdn.odb: $(PART_BUILD)/2_2_scan.odb $(PART_BUILD)/stamps/2_3_pdn.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/2_3_pdn.log $(PART_FLOW)/pdn.tcl

$(PART_BUILD)/stamps/3_place.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/place.tcl $(PART_FLOW)/stitch.tcl flow/common/spares.tcl flow/common/spare_plan.tcl flow/common/decap.tcl
$(PART_BUILD)/3_place.odb: $(PART_BUILD)/2_3_pdn.odb $(PART_BUILD)/stamps/3_place.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/3_place.log $(PART_FLOW)/place.tcl

$(PART_BUILD)/stamps/4_cts.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/cts.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl
$(PART_BUILD)/4_cts.odb: $(PART_BUILD)/3_place.odb $(PART_BUILD)/stamps/4_cts.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/4_cts.log $(PART_FLOW)/cts.tcl

# global routing stops on overflow, ahead of the detailed router
$(PART_BUILD)/stamps/5_1_grt.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/global_route.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl flow/common/trunk_guides.tcl flow/common/decap.tcl
$(PART_BUILD)/5_1_grt.odb: $(PART_BUILD)/4_cts.odb $(PART_BUILD)/stamps/5_1_grt.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/5_1_grt.log $(PART_FLOW)/global_route.tcl

# the detailed router runs in two sessions, which keeps each under twenty minutes
$(PART_BUILD)/stamps/5_2_route.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/detail_route.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl
$(PART_BUILD)/5_2_route.odb: $(PART_BUILD)/5_1_grt.odb $(PART_BUILD)/stamps/5_2_route.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/5_2_route.log $(PART_FLOW)/detail_route.tcl

$(PART_BUILD)/stamps/5_3_route.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/route.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl flow/common/parasitics.tcl
$(PART_BUILD)/5_3_route.odb: $(PART_BUILD)/5_2_route.odb $(PART_BUILD)/stamps/5_3_route.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/5_3_route.log $(PART_FLOW)/route.tcl

# slew and capacitance on the extracted wires, with the margins that sign-off's extraction needs
$(PART_BUILD)/stamps/5_4_eco.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/eco.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl flow/common/repair_limits.tcl flow/common/trunk_guides.tcl flow/common/parasitics.tcl flow/common/decap.tcl
$(PART_BUILD)/5_4_eco.odb: $(PART_BUILD)/5_3_route.odb $(PART_BUILD)/stamps/5_4_eco.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/5_4_eco.log $(PART_FLOW)/eco.tcl

# antenna and hold repair on the extracted wires of the final clock routes, with only the touched nets routed again
$(PART_BUILD)/stamps/5_route.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/route_repair.tcl flow/common/trunk_route.tcl flow/common/trunk_alone.tcl flow/common/trunk_guides.tcl flow/common/parasitics.tcl flow/common/decap.tcl
$(PART_BUILD)/5_route.odb: $(PART_BUILD)/5_4_eco.odb $(PART_BUILD)/stamps/5_route.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/5_route.log $(PART_FLOW)/route_repair.tcl

# The flow's antenna check counts the driver's diffusion on every layer, where the kit's deck counts it only
# above the layer that joins it, so the routed layout is streamed and read with the strict deck, and each gate
# that it marks gets a diode beside it.
$(PART_BUILD)/stamps/5_5_antenna.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/antenna.tcl scripts/antenna_strict.sh scripts/antenna_markers.py \
  flow/common/trunk_route.tcl flow/common/trunk_alone.tcl flow/common/trunk_guides.tcl flow/common/decap.tcl
$(PART_BUILD)/5_5_antenna.odb: $(PART_BUILD)/5_route.odb $(PART_BUILD)/klayout.lyt $(PART_BUILD)/stamps/5_5_antenna.sha
	VIEW_KIND=def VIEW_DB=$< VIEW_OUT=$(PART_BUILD)/5_route.def $(PART_OPENROAD) -log $(PART_BUILD)/5_5_def.log flow/views.tcl
	$(call part_stream,$(PART_BUILD)/5_route.def,$(PART_BUILD)/5_route.gds,$(PART_BUILD)/5_5_gds.log)
	ANTENNA_THREADS=8 scripts/antenna_strict.sh $(PART_BUILD)/5_route.gds salmon_part $(PART_BUILD)/antenna > $(PART_BUILD)/5_5_strict.txt 2>&1 \
	  || grep -q '^ANTENNA FAIL .*: [0-9]* markers$$' $(PART_BUILD)/5_5_strict.txt
	cat $(PART_BUILD)/5_5_strict.txt
	python3 scripts/antenna_markers.py $(PART_BUILD)/antenna/antenna.lyrdb salmon_part $(PART_BUILD)/5_5_markers.txt
	ANTENNA_MARKERS=$(PART_BUILD)/5_5_markers.txt $(PART_OPENROAD) -log $(PART_BUILD)/5_5_antenna.log $(PART_FLOW)/antenna.tcl

# the database, DEF and netlist are written together
$(PART_BUILD)/stamps/6_final.sha: STAMP_INPUTS = $(PART_SETUP) $(PART_FLOW)/finish.tcl flow/common/decap.tcl
$(PART_BUILD)/6_final.odb: $(PART_BUILD)/5_5_antenna.odb $(PART_BUILD)/stamps/6_final.sha
	$(PART_OPENROAD) -log $(PART_BUILD)/6_final.log $(PART_FLOW)/finish.tcl

# extracted parasitics of the final layout, for the partition's timing models
$(PART_BUILD)/6_final.spef: $(PART_BUILD)/6_final.odb flow/views.tcl
	VIEW_KIND=spef VIEW_DB=$< VIEW_OUT=$@ $(PART_OPENROAD) -log $(PART_BUILD)/6_spef.log flow/views.tcl

# KLayout finds the LEFs relative to the DEF, so its technology is written beside it
PART_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PART_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
$(PART_BUILD)/klayout.lyt: $(PART_PLATFORM)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(PART_BUILD) \
	  --lef-files $(PART_PLATFORM)/lef/sg13g2_tech.lef $(PART_PLATFORM)/lef/sg13g2_stdcell.lef $(PART_SRAM_DIR)/lef/$(PART_SRAM).lef \
	  --map-files $(PART_PLATFORM)/sg13g2.map

# a DEF of the build folder to GDS; the SRAM's placeholder cells are empty in its own GDS, and the delay-line
# region has no layer
part_stream = GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=salmon_part -rd in_def=$(1) \
	  -rd in_files="$(PART_PLATFORM)/gds/sg13g2_stdcell.gds $(PART_SRAM_DIR)/gds/$(PART_SRAM).gds" \
	  -rd seal_file= -rd out_file=$(2) -rd tech_file=$(PART_BUILD)/klayout.lyt -rd layer_map=$(PART_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 && \
	  ! grep -v "Matches GDS_ALLOW_EMPTY\|purpose 'REGION'" $(3) | grep -qi 'warn\|error'

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.odb $(PART_BUILD)/klayout.lyt
	$(call part_stream,$(PART_BUILD)/6_final.def,$(PART_BUILD)/6_final_part.gds,$(PART_BUILD)/6_final_gds.log)
	mv $(PART_BUILD)/6_final_part.gds $@

# every clock net above the leaves on Metal4 and Metal5 under the double rule
TRUNK_DB ?= $(PART_BUILD)/6_final.odb
part-trunk: $(TRUNK_DB)
	mkdir -p $(PART_BUILD)/reports
	PART_DB=$(TRUNK_DB) openroad -exit -no_init -no_splash scripts/trunk_report.tcl > $(PART_BUILD)/reports/trunks.txt; \
	  status=$$?; tail -n 3 $(PART_BUILD)/reports/trunks.txt; exit $$status

# a routed copy with one trunk's rule taken off and a Metal3 stretch on another must fail the report
# with exactly these two findings over those of the routed database
part-trunk-test: $(PART_BUILD)/5_route.odb
	mkdir -p $(PART_CASES)
	CASE_IN=$< CASE_OUT=$(PART_CASES)/bad_trunk.odb \
	  openroad -exit -no_init tests/cases/part_bad_trunk.tcl > $(PART_CASES)/bad_trunk_make.log 2>&1
	-PART_DB=$< openroad -exit -no_init -no_splash scripts/trunk_report.tcl > $(PART_CASES)/good_trunk.log 2>&1
	! PART_DB=$(PART_CASES)/bad_trunk.odb openroad -exit -no_init -no_splash scripts/trunk_report.tcl \
	  > $(PART_CASES)/bad_trunk.log 2>&1
	comm -13 <(grep '^TRUNK FAIL' $(PART_CASES)/good_trunk.log | sort) <(grep '^TRUNK FAIL' $(PART_CASES)/bad_trunk.log | sort) \
	  > $(PART_CASES)/bad_trunk_new.txt
	cat $(PART_CASES)/bad_trunk_new.txt
	grep -q "^TRUNK FAIL $$(sed -n 's/^bare //p' $(PART_CASES)/bad_trunk_make.log) has no non-default rule" $(PART_CASES)/bad_trunk_new.txt
	grep -q "^TRUNK FAIL $$(sed -n 's/^lowered //p' $(PART_CASES)/bad_trunk_make.log) has wire outside the trunk layers" \
	  $(PART_CASES)/bad_trunk_new.txt
	test $$(wc -l < $(PART_CASES)/bad_trunk_new.txt) -eq 2

part-check: $(PART_BUILD)/3_place.odb scripts/check_floorplan.tcl
	$(PART_OPENROAD) scripts/check_floorplan.tcl

# a copy of the placed database with u_wave_buffer1 turned back to R0 must fail the check
PART_CASES = $(PART_BUILD)/cases
part-check-test: $(PART_BUILD)/3_place.odb
	mkdir -p $(PART_CASES)
	CASE_IN=$< CASE_OUT=$(PART_CASES)/flipped_wave_buffer.odb \
	  openroad -exit -no_init tests/cases/part_flipped_wave_buffer.tcl > $(PART_CASES)/flipped_wave_buffer_make.log 2>&1
	! PART_DB=$(PART_CASES)/flipped_wave_buffer.odb $(PART_OPENROAD) scripts/check_floorplan.tcl \
	  > $(PART_CASES)/flipped_wave_buffer.log 2>&1
	grep 'MISS u_wave_buffer1 has its pins facing south' $(PART_CASES)/flipped_wave_buffer.log

# a chained flop renamed as a spare, its scan input tied low and its neighbours joined around it, must be
# the check's only miss, as one flop in no chain
part-check-spare-test: $(PART_BUILD)/3_place.odb
	mkdir -p $(PART_CASES)
	CASE_IN=$< CASE_OUT=$(PART_CASES)/spare_impostor.odb \
	  openroad -exit -no_init tests/cases/part_spare_impostor.tcl > $(PART_CASES)/spare_impostor_make.log 2>&1
	! PART_DB=$(PART_CASES)/spare_impostor.odb $(PART_OPENROAD) scripts/check_floorplan.tcl \
	  > $(PART_CASES)/spare_impostor.log 2>&1
	grep '^MISS 1 of [0-9]* scan flip-flops are in no chain$$' $(PART_CASES)/spare_impostor.log
	test $$(grep -c '^MISS' $(PART_CASES)/spare_impostor.log) -eq 1

# the stitch on the globally placed database with the spares in place and a functional flop renamed as one:
# the flop must end up on a chain and every spare on none, or the stitch must stop on its count
part-stitch-spare-test: $(PART_BUILD)/3_place.odb
	mkdir -p $(PART_CASES)
	if CASE_IN=$(PART_BUILD)/3_1_global_place.odb $(PART_OPENROAD) tests/cases/part_spare_stitch.tcl \
	  > $(PART_CASES)/spare_stitch.log 2>&1; then \
	  grep '^STITCH spare_x99y99_sdfrbp_0 on chain' $(PART_CASES)/spare_stitch.log && grep -q '^STITCH PASS$$' $(PART_CASES)/spare_stitch.log; \
	else \
	  grep 'FLW-0030' $(PART_CASES)/spare_stitch.log; \
	fi

# each fault must stop the stage that meets it, with its own message
part-fault-test: $(PART_BUILD)/1_synth.v $(PART_BUILD)/2_2_scan.odb
	rm -rf $(PART_CASES)/sdc
	mkdir -p $(PART_CASES)/sdc
	ln -s $(abspath $(PART_BUILD))/1_synth.v $(PART_CASES)/sdc/1_synth.v
	! PART_SDC=tests/cases/part_unconstrained.sdc PART_BUILD=$(PART_CASES)/sdc openroad -threads 4 -exit -no_init \
	  $(PART_FLOW)/floorplan.tcl > $(PART_CASES)/unconstrained.log 2>&1
	grep 'FLW-0003' $(PART_CASES)/unconstrained.log
	! PART_SDC=tests/cases/part_unmatched.sdc PART_BUILD=$(PART_CASES)/sdc openroad -threads 4 -exit -no_init \
	  $(PART_FLOW)/floorplan.tcl > $(PART_CASES)/unmatched.log 2>&1
	grep 'FLW-0002' $(PART_CASES)/unmatched.log
	for damage in off_grid overlap outside; do \
	  mkdir -p $(PART_CASES)/$$damage && \
	  CASE_IN=$(PART_BUILD)/2_2_scan.odb CASE_OUT=$(PART_CASES)/$$damage/2_2_scan.odb DAMAGE=$$damage \
	    openroad -exit -no_init tests/cases/part_bad_macro.tcl > $(PART_CASES)/$$damage/make.log 2>&1 || exit 1; \
	done
	! PART_BUILD=$(PART_CASES)/off_grid openroad -threads 4 -exit -no_init $(PART_FLOW)/pdn.tcl > $(PART_CASES)/off_grid.log 2>&1
	grep 'FLW-0006' $(PART_CASES)/off_grid.log
	! PART_BUILD=$(PART_CASES)/overlap openroad -threads 4 -exit -no_init $(PART_FLOW)/pdn.tcl > $(PART_CASES)/overlap.log 2>&1
	grep 'FLW-0007' $(PART_CASES)/overlap.log
	! PART_BUILD=$(PART_CASES)/outside openroad -threads 4 -exit -no_init $(PART_FLOW)/pdn.tcl > $(PART_CASES)/outside.log 2>&1
	grep 'FLW-0005' $(PART_CASES)/outside.log
	mkdir -p $(PART_CASES)/open_supply
	CASE_IN=$(PART_BUILD)/2_2_scan.odb CASE_OUT=$(PART_CASES)/open_supply/2_2_scan.odb \
	  openroad -exit -no_init tests/cases/part_open_supply.tcl > $(PART_CASES)/open_supply/make.log 2>&1
	! PART_BUILD=$(PART_CASES)/open_supply openroad -threads 4 -exit -no_init $(PART_FLOW)/pdn.tcl > $(PART_CASES)/open_supply.log 2>&1
	grep 'FLW-0009' $(PART_CASES)/open_supply.log
