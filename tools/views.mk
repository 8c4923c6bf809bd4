# hand-off views of the block, each written by laypnr from the flow's database
VIEWS_DIR      ?= build/views
VIEWS_RESULTS  ?= $(FLOW_RESULTS)
VIEWS_STAMP    ?= build/stamps/views.stamp
VIEWS_STAGE    ?= 6_final
VIEWS_THREADS  ?= 4
VIEWS_CORNERS  ?= SS TT FF
VIEWS_MODES    ?= func shift
VIEWS_FLAVORS  ?= LVT SLVT
VIEWS_MACROS   ?= fakeram_256x64 fakeram7_64x256
VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# the corner whose clock arrivals place the port budgets of the written constraints
VIEWS_SDC_CORNER ?= SS

# constraints of each mode
VIEWS_SDC_func  ?= constraints/mipgen_func.sdc
VIEWS_SDC_shift ?= constraints/mipgen_shift.sdc

VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DB   = $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
# the script that writes a timing model: the flow's, or a wrapper of tools/ that
# gives laypnr a setting first and then runs it
VIEWS_MODEL_TCL ?= flow/views_model.tcl
VIEWS_ENV  = VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_FLAVORS="$(VIEWS_FLAVORS)" \
	VIEWS_MACROS="$(VIEWS_MACROS)" VIEWS_DB=$(VIEWS_DB)
VIEWS_PNR  = $(FLOW_PNR) -exit -threads $(VIEWS_THREADS)

VIEWS_FILES = $(VIEWS_DIR)/mipgen.lef $(VIEWS_DIR)/mipgen.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mipgen_$(corner).spef \
	  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mipgen_$(mode)_$(corner).lib)) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mipgen_$(mode).sdc) \
	$(VIEWS_DIR)/mipgen_running_sums.rpt $(VIEWS_DIR)/mipgen_m7.rpt
# the flow writes GDS at its last stage only
ifeq ($(VIEWS_STAGE),6_final)
VIEWS_FILES += $(VIEWS_DIR)/mipgen.gds
endif

.PHONY: views views-check views-clean eco-views eco-views-check grade-views grade-views-check

views: $(VIEWS_FILES)
ifneq ($(VIEWS_STAGE),6_final)
	@echo "views: from $(VIEWS_STAGE), without GDS"
endif
	@ls -l $(VIEWS_FILES)

# redone when the database, the scripts or the constraints change
$(VIEWS_STAMP): FORCE
	@test -f $(VIEWS_DB) || { echo "views: $(VIEWS_DB) is missing, the flow has not reached $(VIEWS_STAGE)"; exit 1; }
	@scripts/stamp.sh $@ $(VIEWS_DB) $(wildcard flow/views_*.tcl) $(VIEWS_MODEL_TCL) scripts/drop_driving_cells.tcl scripts/lef_m7_open.py \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(mode)))

define views_model_sdc
$(VIEWS_WORK)/mipgen_$(1)_model.sdc: $(VIEWS_SDC_$(1)) scripts/drop_driving_cells.tcl
	tclsh scripts/drop_driving_cells.tcl $$< $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_model_sdc,$(mode))))

# one session a corner and mode: with several corners loaded, every model took
# the slow clock-to-output. The functional session extracts the corner's SPEF,
# and the shift session reads it.
$(VIEWS_DIR)/mipgen_func_%.lib $(VIEWS_DIR)/mipgen_%.spef &: $(VIEWS_STAMP) $(VIEWS_WORK)/mipgen_func_model.sdc
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/mipgen_func_model.sdc VIEWS_MODE=func \
		VIEWS_LIB=$(VIEWS_DIR)/mipgen_func_$*.lib VIEWS_SPEF=$(VIEWS_DIR)/mipgen_$*.spef \
		$(VIEWS_PNR) $(VIEWS_MODEL_TCL) > $(VIEWS_WORK)/model_func_$*.log 2>&1 \
		|| { rm -f $(VIEWS_DIR)/mipgen_func_$*.lib $(VIEWS_DIR)/mipgen_$*.spef; tail -n 30 $(VIEWS_WORK)/model_func_$*.log; exit 1; }

$(VIEWS_DIR)/mipgen_shift_%.lib: $(VIEWS_STAMP) $(VIEWS_WORK)/mipgen_shift_model.sdc $(VIEWS_DIR)/mipgen_%.spef
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/mipgen_shift_model.sdc VIEWS_MODE=shift \
		VIEWS_LIB=$@ VIEWS_SPEF=$(VIEWS_DIR)/mipgen_$*.spef VIEWS_SPEF_READ=1 \
		$(VIEWS_PNR) $(VIEWS_MODEL_TCL) > $(VIEWS_WORK)/model_shift_$*.log 2>&1 \
		|| { rm -f $@; tail -n 30 $(VIEWS_WORK)/model_shift_$*.log; exit 1; }

$(VIEWS_DIR)/mipgen.lef $(VIEWS_DIR)/mipgen.v &: $(VIEWS_STAMP)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_CORNER=$(firstword $(VIEWS_CORNERS)) VIEWS_LEF=$(VIEWS_WORK)/mipgen_blocked.lef VIEWS_NETLIST=$(VIEWS_DIR)/mipgen.v \
		$(VIEWS_PNR) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
		|| { rm -f $(VIEWS_DIR)/mipgen.lef $(VIEWS_DIR)/mipgen.v; tail -n 30 $(VIEWS_WORK)/layout.log; exit 1; }
	python3 scripts/lef_m7_open.py $(VIEWS_WORK)/mipgen_blocked.lef $(VIEWS_DIR)/mipgen.lef \
		|| { rm -f $(VIEWS_DIR)/mipgen.lef $(VIEWS_DIR)/mipgen.v; exit 1; }

$(VIEWS_DIR)/mipgen_%.sdc: $(VIEWS_STAMP) $(VIEWS_DIR)/mipgen_$(VIEWS_SDC_CORNER).spef
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_CORNER=$(VIEWS_SDC_CORNER) VIEWS_SPEF=$(VIEWS_DIR)/mipgen_$(VIEWS_SDC_CORNER).spef \
		VIEWS_SDC=$(VIEWS_SDC_$*) VIEWS_SDC_OUT=$@ \
		$(VIEWS_PNR) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| { rm -f $@; tail -n 30 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/mipgen.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# the two reports that the hand-off carries, from the project checks on the
# layout of the views: the running-sum loops at SS with the views' extracted
# SPEF, and the M7 reservation on the final DEF
VIEWS_DEF = $(VIEWS_RESULTS)/$(VIEWS_STAGE).def

# check-loops is given the functional constraints only where they differ from
# its own default, so that the commands of 1.0 and 1.1 stay as released
VIEWS_LOOP_SDC = $(if $(filter-out $(CHECK_SDC),$(VIEWS_SDC_func)), CHECK_SDC=$(VIEWS_SDC_func))

$(VIEWS_DIR)/mipgen_running_sums.rpt: $(VIEWS_STAMP) scripts/report_loops.tcl $(VIEWS_SDC_func) \
		$(VIEWS_DIR)/mipgen_SS.spef
	$(MAKE) --no-print-directory check-loops CHECK_DEF=$(VIEWS_DEF) CHECK_SPEF=$(VIEWS_DIR)/mipgen_SS.spef \
		CHECK_LAYOUT=$(VIEWS_STAGE)$(VIEWS_LOOP_SDC) > $@.log 2>&1 || { rm -f $@; tail -n 30 $@.log; exit 1; }
	grep -v -E '^\[(INFO|WARNING) ' $@.log > $@
	rm -f $@.log

$(VIEWS_DIR)/mipgen_m7.rpt: $(VIEWS_STAMP) scripts/check_m7.py
	$(MAKE) --no-print-directory check-m7 CHECK_DEF=$(VIEWS_DEF) > $@.log 2>&1 || { rm -f $@; tail -n 30 $@.log; exit 1; }
	grep -v '^Warning: No mapping' $@.log > $@
	rm -f $@.log

# the written constraints on the netlist, and the models against flat timing of
# the netlist and SPEF, in sta
VIEWS_CHECK_CORNER    ?= SS
VIEWS_CHECK_TOLERANCE ?= 5
VIEWS_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_FLAVORS="$(VIEWS_FLAVORS)" \
	VIEWS_MACROS="$(VIEWS_MACROS)" VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	VIEWS_SDC_CORNER=$(VIEWS_SDC_CORNER) VIEWS_CHECK_CORNER=$(VIEWS_CHECK_CORNER) \
	VIEWS_CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE)

views-check: $(VIEWS_FILES)
	for mode in $(VIEWS_MODES); do \
		$(VIEWS_CHECK_ENV) VIEWS_CHECK=sdc VIEWS_CHECK_MODE=$$mode sta -no_init -threads $(VIEWS_THREADS) -exit \
			scripts/check_views.tcl > $(VIEWS_WORK)/check_sdc_$$mode.log 2>&1 \
			|| { tail -n 20 $(VIEWS_WORK)/check_sdc_$$mode.log; exit 1; }; \
		grep '^check_views:' $(VIEWS_WORK)/check_sdc_$$mode.log; \
	done
	for mode in $(VIEWS_MODES); do \
		$(VIEWS_CHECK_ENV) VIEWS_CHECK=flat VIEWS_CHECK_MODE=$$mode sta -no_init -threads $(VIEWS_THREADS) -exit \
			scripts/check_views.tcl > $(VIEWS_WORK)/check_flat_$$mode.log 2>&1 \
			|| { tail -n 30 $(VIEWS_WORK)/check_flat_$$mode.log; exit 1; }; \
		$(VIEWS_CHECK_ENV) VIEWS_CHECK=models VIEWS_CHECK_MODE=$$mode sta -no_init -threads $(VIEWS_THREADS) -exit \
			scripts/check_views.tcl > $(VIEWS_WORK)/check_models_$$mode.log 2>&1 \
			|| { grep '^check_views:' $(VIEWS_WORK)/check_models_$$mode.log | tail -n 30; \
			     tail -n 3 $(VIEWS_WORK)/check_models_$$mode.log; exit 1; }; \
		grep '^check_views:' $(VIEWS_WORK)/check_models_$$mode.log; \
	done

views-clean:
	rm -rf $(VIEWS_DIR) $(VIEWS_STAMP)

# ECO 1: the same views from the ECO's results into build/eco1/views, with the
# patched RTL and its file list for simulations of the top
ECO_VIEWS_DIR   := $(ECO_DIR)/views
ECO_VIEWS_STAMP := build/stamps/eco1-views.stamp
ECO_VIEWS_ARGS   = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_STAMP=$(ECO_VIEWS_STAMP)

# a level's RTL and its file list: views folder, RTL files, patched sources
define views_rtl
$(1)/mipgen_rtl.f: $(3)
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(2) $(1)/rtl/
	printf 'rtl/%s\n' $(notdir $(2)) > $$@
endef

$(eval $(call views_rtl,$(ECO_VIEWS_DIR),$(ECO_RTL),$(ECO_SRC_DONE)))

eco-views: $(ECO_VIEWS_DIR)/mipgen_rtl.f
	$(MAKE) --no-print-directory views $(ECO_VIEWS_ARGS)
	@ls -l $^ $(ECO_VIEWS_DIR)/rtl

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_ARGS)

# mipgen_1250: the views of the speed grade's layout into build/grade1250/views,
# timed with its own functional constraints, and its patched RTL
GRADE_VIEWS_DIR   := $(GRADE_DIR)/views
GRADE_VIEWS_STAMP := build/stamps/grade1250-views.stamp
GRADE_VIEWS_ARGS   = VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_RESULTS=$(GRADE_FLOW_RESULTS) VIEWS_STAMP=$(GRADE_VIEWS_STAMP) \
	VIEWS_SDC_func=$(GRADE_SDC)

$(eval $(call views_rtl,$(GRADE_VIEWS_DIR),$(GRADE_RTL),$(GRADE_SRC_DONE)))

grade-views: $(GRADE_VIEWS_DIR)/mipgen_rtl.f
	$(MAKE) --no-print-directory views $(GRADE_VIEWS_ARGS)
	@ls -l $^ $(GRADE_VIEWS_DIR)/rtl

grade-views-check:
	$(MAKE) --no-print-directory views-check $(GRADE_VIEWS_ARGS)

# mipgen_l8: the views of the eight-lane layout into build/l8/views, with its
# patched RTL; its functional constraints are 1.0's. Its models time the inputs
# of a gate that carry one signal one by one (tools/views_model_l8.tcl), as sta and
# the sign-off command do: laypnr's default, switching together, made the model
# of tile_tuser[15] 6.8 ps slower than flat timing in sta, through an AO32 with
# A2 and A3 on one net.
L8_VIEWS_DIR   := $(L8_DIR)/views
L8_VIEWS_STAMP := build/stamps/l8-views.stamp
L8_VIEWS_ARGS   = VIEWS_DIR=$(L8_VIEWS_DIR) VIEWS_RESULTS=$(L8_FLOW_RESULTS) VIEWS_STAMP=$(L8_VIEWS_STAMP) \
	VIEWS_SDC_func=$(L8_SDC) VIEWS_MODEL_TCL=tools/views_model_l8.tcl

$(eval $(call views_rtl,$(L8_VIEWS_DIR),$(L8_RTL),$(L8_SRC_DONE)))

.PHONY: l8-views l8-views-check
l8-views: $(L8_VIEWS_DIR)/mipgen_rtl.f
	$(MAKE) --no-print-directory views $(L8_VIEWS_ARGS)
	@ls -l $^ $(L8_VIEWS_DIR)/rtl

l8-views-check:
	$(MAKE) --no-print-directory views-check $(L8_VIEWS_ARGS)

# mipgen_l8_b0: the views of stepping B0 into build/b0/views, with its patched
# RTL and the list of its spare cells. Its models are written as mipgen_l8's,
# with the inputs of a gate that carry one signal timed one by one.
B0_VIEWS_DIR   := $(B0_DIR)/views
B0_VIEWS_STAMP := build/stamps/b0-views.stamp
B0_VIEWS_ARGS   = VIEWS_DIR=$(B0_VIEWS_DIR) VIEWS_RESULTS=$(B0_FLOW_RESULTS) VIEWS_STAMP=$(B0_VIEWS_STAMP) \
	VIEWS_SDC_func=$(B0_SDC) VIEWS_MODEL_TCL=tools/views_model_l8.tcl

$(eval $(call views_rtl,$(B0_VIEWS_DIR),$(B0_RTL),$(B0_SRC_DONE)))

$(B0_VIEWS_DIR)/mipgen_spares.txt: $(B0_FLOW_RESULTS)/6_final.def scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@

.PHONY: b0-views b0-views-check
b0-views: $(B0_VIEWS_DIR)/mipgen_rtl.f $(B0_VIEWS_DIR)/mipgen_spares.txt
	$(MAKE) --no-print-directory views $(B0_VIEWS_ARGS)
	@ls -l $^ $(B0_VIEWS_DIR)/rtl

b0-views-check:
	$(MAKE) --no-print-directory views-check $(B0_VIEWS_ARGS)

# mipgen_l8_b1: the views of stepping B1 into build/b1/views, timed as B0's,
# with its patched RTL and the list of its spare cells
B1_VIEWS_DIR   := $(B1_DIR)/views
B1_VIEWS_STAMP := build/stamps/b1-views.stamp
B1_VIEWS_ARGS   = VIEWS_DIR=$(B1_VIEWS_DIR) VIEWS_RESULTS=$(B1_FLOW_RESULTS) VIEWS_STAMP=$(B1_VIEWS_STAMP) \
	VIEWS_SDC_func=$(B0_SDC) VIEWS_MODEL_TCL=tools/views_model_l8.tcl

$(eval $(call views_rtl,$(B1_VIEWS_DIR),$(B1_RTL),$(B1_SRC_DONE)))

$(B1_VIEWS_DIR)/mipgen_spares.txt: $(B1_FLOW_RESULTS)/6_final.def scripts/spare_list.py
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@

.PHONY: b1-views b1-views-check
b1-views: $(B1_VIEWS_DIR)/mipgen_rtl.f $(B1_VIEWS_DIR)/mipgen_spares.txt $(B1_FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views $(B1_VIEWS_ARGS)
	@ls -l $^ $(B1_VIEWS_DIR)/rtl

b1-views-check:
	$(MAKE) --no-print-directory views-check $(B1_VIEWS_ARGS)
