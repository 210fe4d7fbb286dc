VIEWS_DIR ?= build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_OPENROAD = openroad -threads 4 -exit -no_init
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_CELL_CORNER_slow = slow_1p08V_125C
VIEW_CELL_CORNER_typ = typ_1p20V_25C
VIEW_CELL_CORNER_fast = fast_1p32V_m40C
VIEW_SRAM_CORNER_slow = slow_1p08V_125C
VIEW_SRAM_CORNER_typ = typ_1p20V_25C
VIEW_SRAM_CORNER_fast = fast_1p32V_m55C
VIEW_SPEF_slow = slow_1p08V_125C.spef
VIEW_SPEF_typ = typ_1p20V_25C.spef
VIEW_SPEF_fast = fast_1p32V_m40C.spef
VIEW_SPEF_CORNERS = slow fast
PART_PARASITICS = build/signoff/salmon_part/parasitics
TOP_PARASITICS = build/signoff/salmon_top/parasitics
PART_VIEWS_DIR = $(VIEWS_DIR)/salmon_part
TOP_VIEWS_DIR = $(VIEWS_DIR)/salmon_top
TOP_FINAL = $(TOP_BUILD)/11_final

.PHONY: views part-views top-views view-hold view-hold-test

views: part-views top-views

# the partition's LEF and timing models are the ones the top was built on
part-views: $(PART_VIEWS_DIR)/salmon_part.gds $(PART_VIEWS_DIR)/salmon_part.v $(VIEW_SPEF_CORNERS:%=$(PART_VIEWS_DIR)/salmon_part_%.spef) \
  $(PART_VIEWS_DIR)/salmon_part.lef $(VIEW_CORNERS:%=$(PART_VIEWS_DIR)/salmon_part_%.lib) \
  $(VIEW_CORNERS:%=$(PART_VIEWS_DIR)/salmon_part_%_min.lib) $(VIEW_MODES:%=$(PART_VIEWS_DIR)/salmon_part_%.sdc)

$(PART_VIEWS_DIR)/salmon_part.gds: $(PART_BUILD)/6_final.gds
$(PART_VIEWS_DIR)/salmon_part.v: $(PART_BUILD)/6_final.v
$(PART_VIEWS_DIR)/salmon_part.lef: $(TOP_PART_VIEWS)/salmon_part.lef
$(PART_VIEWS_DIR)/salmon_part.gds $(PART_VIEWS_DIR)/salmon_part.v $(PART_VIEWS_DIR)/salmon_part.lef:
	mkdir -p $(@D)
	cp $< $@

# parasitics from sign-off's own extraction, maximum RC at the slow corner and minimum at the fast one
$(PART_VIEWS_DIR)/salmon_part_%.spef: $(PART_PARASITICS)/slow_1p08V_125C.spef
	mkdir -p $(@D)
	cp $(PART_PARASITICS)/$(VIEW_SPEF_$*) $@

$(PART_VIEWS_DIR)/salmon_part_%.lib: $(TOP_PART_VIEWS)/salmon_part_%.lib
	mkdir -p $(@D)
	cp $< $@

# constraints written out resolved for each mode, with the port budgets taken from the routed tree
$(PART_VIEWS_DIR)/salmon_part_%.sdc: $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.spef
	mkdir -p $(@D)
	SIGNOFF_MODE=$* VIEW_KIND=sdc VIEW_DB=$< VIEW_SPEF=$(PART_BUILD)/6_final.spef VIEW_SDC=$(TOP_PART_SDC) VIEW_OUT=$@ \
	  VIEW_LIBS="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_SRAM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib" \
	  $(VIEW_OPENROAD) -log $(@:.sdc=_sdc.log) flow/views.tcl

top-views: $(TOP_VIEWS_DIR)/salmon_top.gds $(TOP_VIEWS_DIR)/salmon_top.v $(VIEW_SPEF_CORNERS:%=$(TOP_VIEWS_DIR)/salmon_top_%.spef) \
  $(TOP_VIEWS_DIR)/salmon_top.lef $(VIEW_CORNERS:%=$(TOP_VIEWS_DIR)/salmon_top_%.lib) \
  $(VIEW_CORNERS:%=$(TOP_VIEWS_DIR)/salmon_top_%_min.lib) $(VIEW_MODES:%=$(TOP_VIEWS_DIR)/salmon_top_%.sdc)

$(TOP_VIEWS_DIR)/salmon_top.gds: $(TOP_FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS_DIR)/salmon_top_%.spef: $(TOP_PARASITICS)/slow_1p08V_125C.spef
	mkdir -p $(@D)
	cp $(TOP_PARASITICS)/$(VIEW_SPEF_$*) $@

$(TOP_VIEWS_DIR)/salmon_top.v: $(TOP_FINAL).odb
	mkdir -p $(@D)
	VIEW_KIND=netlist VIEW_DB=$< VIEW_OUT=$@ $(VIEW_OPENROAD) -log $(@:.v=_v.log) flow/views.tcl

$(TOP_VIEWS_DIR)/salmon_top.lef: $(TOP_FINAL).odb
	mkdir -p $(@D)
	VIEW_KIND=lef VIEW_KEEPOUT=1 VIEW_DB=$< VIEW_OUT=$@ $(VIEW_OPENROAD) -log $(@:.lef=_lef.log) flow/views.tcl

# one corner a session, because with several corners loaded the fast model takes the slow clock-to-output
TOP_VIEW_LIBS = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_$(VIEW_CELL_CORNER_$*).lib \
  $(foreach m,$(TOP_SRAMS),$(VIEW_SRAM_DIR)/lib/$(m)_$(VIEW_SRAM_CORNER_$*).lib) $(TOP_PART_VIEWS)/salmon_part_$*.lib
$(TOP_VIEWS_DIR)/salmon_top_%.lib: $(TOP_FINAL).odb $(TOP_PARASITICS)/slow_1p08V_125C.spef flow/common/timing_model.tcl
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $(TOP_SDC) > $(TOP_BUILD)/views_lib_$*.sdc
	SIGNOFF_MODE=func VIEW_KIND=lib VIEW_NAME=salmon_top VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(TOP_PARASITICS)/$(VIEW_SPEF_$*) \
	  VIEW_SDC=$(TOP_BUILD)/views_lib_$*.sdc VIEW_LIBS="$(TOP_VIEW_LIBS)" VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) -log $(@:.lib=_lib.log) flow/views.tcl

# earliest models, each from its corner's latest model in a session of its own, with the partitions' earliest
# models read as the minimum
$(VIEW_CORNERS:%=$(TOP_VIEWS_DIR)/salmon_top_%_min.lib): $(TOP_VIEWS_DIR)/salmon_top_%_min.lib: $(TOP_VIEWS_DIR)/salmon_top_%.lib \
  $(TOP_PART_VIEWS)/salmon_part_%_min.lib flow/common/early_model.tcl
	sed '/set_driving_cell/d' $(TOP_SDC) > $(TOP_BUILD)/views_early_$*.sdc
	SIGNOFF_MODE=func VIEW_KIND=early VIEW_NAME=salmon_top VIEW_CORNER=$* VIEW_DB=$(TOP_FINAL).odb VIEW_SPEF=$(TOP_PARASITICS)/$(VIEW_SPEF_$*) \
	  VIEW_SDC=$(TOP_BUILD)/views_early_$*.sdc VIEW_LIBS="$(TOP_VIEW_LIBS)" VIEW_MIN_LIBS=$(TOP_PART_VIEWS)/salmon_part_$*_min.lib \
	  VIEW_MODEL=$< VIEW_OUT=$@ $(VIEW_OPENROAD) -log $(@:.lib=_lib.log) flow/views.tcl

# the shift mode also holds the reset ports inactive, as sign-off reads it
$(TOP_VIEWS_DIR)/salmon_top_%.sdc: $(TOP_FINAL).odb $(TOP_FINAL).spef
	mkdir -p $(@D)
	cat $(TOP_SDC) $(if $(filter shift,$*),constraints/salmon_top_shift.sdc) > $(TOP_BUILD)/views_$*.sdc
	SIGNOFF_MODE=$* VIEW_KIND=sdc VIEW_DB=$< VIEW_SPEF=$(TOP_FINAL).spef VIEW_SDC=$(TOP_BUILD)/views_$*.sdc VIEW_OUT=$@ \
	  VIEW_LIBS="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(TOP_SRAMS),$(VIEW_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(TOP_PART_VIEWS)/salmon_part_slow.lib" \
	  $(VIEW_OPENROAD) -log $(@:.sdc=_sdc.log) flow/views.tcl

# hold through the views against flat timing at the fast corner: at the top's output ports with the top's views,
# and at the top's endpoints of paths out of the partitions with the top's netlist and the partitions' views
VIEW_HOLD_BUILD ?= build/view_hold
VIEW_HOLD_TOP_LIBS = $(TOP_VIEWS_DIR)/salmon_top_fast.lib
VIEW_HOLD_PART_LIBS = $(PART_VIEWS_DIR)/salmon_part_fast.lib
VIEW_HOLD_RUN = VIEW_HOLD_LEVEL=$(1) VIEW_HOLD_CORNER=fast VIEW_HOLD_FLAT=$(FLAT_BUILD)/fast_hold.txt VIEW_HOLD_OUT=$(2) \
  VIEW_HOLD_LIBS="$(3)" VIEW_HOLD_MIN_LIBS="$(4)" VIEW_HOLD_NETLIST=$(5) VIEW_HOLD_SPEF=$(TOP_PARASITICS)/$(VIEW_SPEF_fast) \
  sta -no_init -no_splash -exit -threads 4 scripts/view_hold.tcl > $(2)/$(1).txt 2>&1
VIEW_HOLD_INPUTS = $(FLAT_BUILD)/fast.txt $(CHECK_TOP_NETLIST) $(TOP_VIEWS_DIR)/salmon_top.v $(VIEW_HOLD_TOP_LIBS) $(VIEW_HOLD_PART_LIBS) \
  $(TOP_VIEWS_DIR)/salmon_top_fast_min.lib $(PART_VIEWS_DIR)/salmon_part_fast_min.lib

# Without the variables that make signoff gives, the flat timing below would be made again from the placed
# netlists and no parasitics, so the check stops before it.
ifneq ($(filter view-hold view-hold-test,$(MAKECMDGOALS)),)
ifeq ($(and $(FLAT_PART_PARASITICS),$(FLAT_TOP_PARASITICS),$(filter %final.odb,$(CHECK_PART_DB)),$(filter %final.odb,$(CHECK_TOP_DB))),)
$(error VIEW HOLD FAIL: give FLAT_PART_PARASITICS, FLAT_TOP_PARASITICS, CHECK_PART_DB and CHECK_TOP_DB as make signoff does)
endif
endif

view-hold: $(VIEW_HOLD_INPUTS)
	mkdir -p $(VIEW_HOLD_BUILD)
	-$(call VIEW_HOLD_RUN,top,$(VIEW_HOLD_BUILD),$(VIEW_HOLD_TOP_LIBS),$(TOP_VIEWS_DIR)/salmon_top_fast_min.lib,$(TOP_VIEWS_DIR)/salmon_top.v)
	-$(call VIEW_HOLD_RUN,part,$(VIEW_HOLD_BUILD),$(VIEW_HOLD_PART_LIBS),$(PART_VIEWS_DIR)/salmon_part_fast_min.lib,$(CHECK_TOP_NETLIST))
	grep -h -A 12 '^== ' $(VIEW_HOLD_BUILD)/top.txt $(VIEW_HOLD_BUILD)/part.txt || true
	grep -q '^VIEW HOLD PASS top ' $(VIEW_HOLD_BUILD)/top.txt || { grep -h '^VIEW HOLD' $(VIEW_HOLD_BUILD)/top.txt; echo "VIEW HOLD FAIL top"; exit 1; }
	grep -q '^VIEW HOLD PASS part ' $(VIEW_HOLD_BUILD)/part.txt || { grep -h '^VIEW HOLD' $(VIEW_HOLD_BUILD)/part.txt; echo "VIEW HOLD FAIL part"; exit 1; }

# the bad case: earliest models whose clock-to-output arcs come 57 ps after the latest, as the latest path of an
# output of run 22's partition came after its earliest, must be read as too late at both levels
view-hold-test: $(VIEW_HOLD_INPUTS)
	mkdir -p $(VIEW_HOLD_BUILD)/late
	python3 tests/cases/view_late_arcs.py 0.057 $(VIEW_HOLD_TOP_LIBS) $(VIEW_HOLD_BUILD)/late/salmon_top_fast_late.lib
	python3 tests/cases/view_late_arcs.py 0.057 $(VIEW_HOLD_PART_LIBS) $(VIEW_HOLD_BUILD)/late/salmon_part_fast_late.lib
	! $(call VIEW_HOLD_RUN,top,$(VIEW_HOLD_BUILD)/late,$(VIEW_HOLD_TOP_LIBS),$(VIEW_HOLD_BUILD)/late/salmon_top_fast_late.lib,$(TOP_VIEWS_DIR)/salmon_top.v)
	! $(call VIEW_HOLD_RUN,part,$(VIEW_HOLD_BUILD)/late,$(VIEW_HOLD_PART_LIBS),$(VIEW_HOLD_BUILD)/late/salmon_part_fast_late.lib,$(CHECK_TOP_NETLIST))
	grep -h '^VIEW HOLD' $(VIEW_HOLD_BUILD)/late/top.txt $(VIEW_HOLD_BUILD)/late/part.txt
	grep -Eq '^VIEW HOLD FAIL top output ports: [0-9]+ endpoints, .*, [1-9][0-9]* above' $(VIEW_HOLD_BUILD)/late/top.txt
	grep -Eq '^VIEW HOLD FAIL part paths out of the partitions: [0-9]+ endpoints, .*, [1-9][0-9]* above' $(VIEW_HOLD_BUILD)/late/part.txt
