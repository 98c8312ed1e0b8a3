# Ibar-SplitSeq build

SHELL   := /bin/bash

# Every layout stage runs on eight threads, whatever the command line asks, so that a
# rebuild repeats the same result and a stage's hash does not change with the thread count.
override THREADS := 8
BUILD   := build
PYTHON  ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := R L SL
corner_libs   = $(foreach vt,$(VT_TAGS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
MACRO_LIB    := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF    := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and scan and clock-gate cells are placed on purpose only.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

export PLATFORM_DIR THREADS
export SLOW_LIBS := $(strip $(call corner_libs,SS) $(MACRO_LIB))
export FAST_LIBS := $(strip $(call corner_libs,FF) $(MACRO_LIB))
export TYP_LIBS  := $(strip $(call corner_libs,TT) $(MACRO_LIB))
export TECH_LEF CELL_LEFS MACRO_LEF
export DONT_USE

# Sources and constraints
EU_RTL    ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/eu/*.sv))
TOP_RTL   ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
EU_SDC    ?= sdc/eu_partition_flow.sdc
EU_VIEWS_SDC ?= sdc/eu_partition_views.sdc
TOP_VIEWS_SDC ?= sdc/splitseq_views.sdc
TOP_SDC   ?= sdc/splitseq_flow.sdc
EU_SDC_ALL  := $(sort $(EU_SDC) $(wildcard sdc/eu_partition_*.sdc))
TOP_SDC_ALL := $(sort $(TOP_SDC) $(wildcard sdc/splitseq_*.sdc))

EU  := $(BUILD)/eu_partition
TOP := $(BUILD)/splitseq

# Stage runner
# A stage runs again only when the content of its inputs or its command changes. The build
# folder's own path is left out of the hash, so that a build can be moved or made elsewhere.
# $(1) stamp, $(2) input files, $(3) command
define stage
@mkdir -p $$(readlink -m $(dir $(1)))/logs; \
name=$(notdir $(basename $(1))); \
hash=$$( { sha256sum $(2) | cut -c1-64 || echo missing; printf '%s' '$(subst $(BUILD)/,,$(subst ','\'',$(3)))'; } | sha256sum | cut -c1-64 ); \
if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
  echo "== $$name: inputs unchanged"; \
else \
  rm -f $(1); echo "== $$name: running"; start=$$(date +%s); \
  ( $(3) ) > $(dir $(1))logs/$$name.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "$$name $$seconds s" >> $(dir $(1))runtimes.txt; \
  if [ $$status -ne 0 ]; then tail -n 30 $(dir $(1))logs/$$name.log; echo "== $$name: FAILED after $$seconds s (log $(dir $(1))logs/$$name.log)"; exit 1; fi; \
  echo "$$hash" > $(1); echo "== $$name: done in $$seconds s"; \
fi
endef

# Environment of a layout stage
# $(1) level folder, $(2) level name, $(3) input database, $(4) output database, $(5) SDC
layout_env = LEVEL=$(2) LEVEL_DIR=$(1) SDC_FILE=$(5) IN_DB=$(3) OUT_DB=$(4)

FLOW_COMMON := flow/common.tcl tools/tools.mk
EU_SETTINGS  := flow/settings_eu_partition.tcl
TOP_SETTINGS := flow/settings_splitseq.tcl

.PHONY: FORCE all ci ci-flow check-floorplan-case check-cells-case check-floorplan check-floorplan-eu check-floorplan-top \
        synth-eu floorplan-eu pdn-eu scan-eu gpl-eu stitch-eu place-eu abstract-eu picture-eu equiv-eu \
        synth-top floorplan-top pdn-top scan-top gpl-top stitch-top place-top picture-top clean-eu clean-top ci \
        cts-eu repair-eu grt-eu route-eu eco-eu final-eu gds-eu views-eu \
        cts-top repair-top grt-top route-top recover-top eco-top final-top gds-top views-top handoff handoff-views signoff signoff-checks \
        picture-routed flat-timing-case \
        shift-ir-eu shift-ir-top ir-maps
FORCE:

all: place-eu abstract-eu place-top picture-eu picture-top check-floorplan

# Partition
synth-eu: $(EU)/1_synth.stamp
$(EU)/1_synth.stamp: FORCE
	$(call stage,$@,$(EU_RTL) $(EU_SDC_ALL) tools/synth.tcl tools/tools.mk, \
	  DESIGN=eu_partition SYNTH_DIR=$(EU)/1_synth SYNTH_SDC=$(EU_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_RTL="$(EU_RTL)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" \
	  SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_RUN))

floorplan-eu: $(EU)/2_floorplan.stamp
$(EU)/2_floorplan.stamp: $(EU)/1_synth.stamp FORCE
	$(call stage,$@,$(EU)/1_synth/synth.v $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/floorplan_partition.tcl, \
	  $(call layout_env,$(EU),eu_partition,,$(EU)/2_floorplan.odb,$(EU_SDC)) NETLIST=$(EU)/1_synth/synth.v \
	  $(PNR_RUN) flow/floorplan_partition.tcl)

pdn-eu: $(EU)/3_pdn.stamp
$(EU)/3_pdn.stamp: $(EU)/2_floorplan.stamp FORCE
	$(call stage,$@,$(EU)/2_floorplan.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/pdn_partition.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/2_floorplan.odb,$(EU)/3_pdn.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/pdn_partition.tcl)

scan-eu: $(EU)/4_scan.stamp
$(EU)/4_scan.stamp: $(EU)/3_pdn.stamp FORCE
	$(call stage,$@,$(EU)/3_pdn.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/scan_swap.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/3_pdn.odb,$(EU)/4_scan.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/scan_swap.tcl)

gpl-eu: $(EU)/5_gpl.stamp
$(EU)/5_gpl.stamp: $(EU)/4_scan.stamp FORCE
	$(call stage,$@,$(EU)/4_scan.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/global_place.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/4_scan.odb,$(EU)/5_gpl.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/global_place.tcl)

stitch-eu: $(EU)/6_stitch.stamp
$(EU)/6_stitch.stamp: $(EU)/5_gpl.stamp FORCE
	$(call stage,$@,$(EU)/5_gpl.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/scan_stitch.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/5_gpl.odb,$(EU)/6_stitch.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/scan_stitch.tcl)

place-eu: $(EU)/7_place.stamp
$(EU)/7_place.stamp: $(EU)/6_stitch.stamp FORCE
	$(call stage,$@,$(EU)/6_stitch.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/detail_place.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/6_stitch.odb,$(EU)/7_place.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/detail_place.tcl)

# One session a corner, or the fast view takes the slow clock-to-output
# The views' constraints leave out the input drivers, which would count into every arc.
abstract-eu: $(EU)/8_abstract.stamp
$(EU)/8_abstract.stamp: $(EU)/7_place.stamp FORCE
	$(call stage,$@,$(EU)/7_place.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/abstract.tcl, \
	  for corner in slow fast typ; do \
	    $(call layout_env,$(EU),eu_partition,$(EU)/7_place.odb,,$(EU_VIEWS_SDC)) CORNER=$$corner \
	    $(PNR_RUN) flow/abstract.tcl || exit 1; \
	  done)

# Pictures draw the cells by density, the macros and the highest supply straps of the level.
EU_PICTURE  = LEVEL=eu_partition IMAGE=$(EU)/eu_partition_$(1).png DEF=$(EU)/$(2) WIDTH=560 POWER_LAYERS=M6 \
              $(PYTHON) flow/picture.py
picture-eu: $(EU)/7_place.stamp
	$(call EU_PICTURE,placed,7_place.def)

# Partition back end
# Each stage reads the database of the one before and writes its own.
cts-eu: $(EU)/8_cts.stamp
$(EU)/8_cts.stamp: $(EU)/7_place.stamp FORCE
	$(call stage,$@,$(EU)/7_place.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/cts.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/7_place.odb,$(EU)/8_cts.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/cts.tcl)

repair-eu: $(EU)/9_repair.stamp
$(EU)/9_repair.stamp: $(EU)/8_cts.stamp FORCE
	$(call stage,$@,$(EU)/8_cts.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/timing.tcl flow/repair_timing.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/8_cts.odb,$(EU)/9_repair.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/repair_timing.tcl)

grt-eu: $(EU)/10_grt.stamp
$(EU)/10_grt.stamp: $(EU)/9_repair.stamp FORCE
	$(call stage,$@,$(EU)/9_repair.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/timing.tcl flow/global_route.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/9_repair.odb,$(EU)/10_grt.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/global_route.tcl)

route-eu: $(EU)/11_route.stamp
$(EU)/11_route.stamp: $(EU)/10_grt.stamp FORCE
	$(call stage,$@,$(EU)/10_grt.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/detail_route.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/10_grt.odb,$(EU)/11_route.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/detail_route.tcl)

eco-eu: $(EU)/11_eco.stamp
$(EU)/11_eco.stamp: $(EU)/11_route.stamp FORCE
	$(call stage,$@,$(EU)/11_route.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/timing.tcl flow/hold_fix.tcl flow/hold_window.tcl flow/eco.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/11_route.odb,$(EU)/11_eco.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/eco.tcl)

# Sign-off reads the final layout under a fixed name.
final-eu: $(EU)/12_final.stamp
$(EU)/12_final.stamp: $(EU)/11_eco.stamp FORCE
	$(call stage,$@,$(EU)/11_eco.odb $(EU_SDC_ALL) $(FLOW_COMMON) $(EU_SETTINGS) flow/timing.tcl flow/finish.tcl, \
	  $(call layout_env,$(EU),eu_partition,$(EU)/11_eco.odb,$(EU)/12_final.odb,$(EU_SDC)) \
	  $(PNR_RUN) flow/finish.tcl && ln -sf 12_final.def $(EU)/final.def)

gds-eu: $(EU)/13_gds.stamp
$(EU)/13_gds.stamp: $(EU)/12_final.stamp FORCE
	$(call stage,$@,$(EU)/12_final.def flow/gds.py, \
	  LEVEL=eu_partition DEF=$(EU)/12_final.def GDS=$(EU)/final.gds $(PYTHON) flow/gds.py)

# Routed views, one session a corner
# They replace the placed abstract, so that the top is built and signed off on them. The abstract
# stage's stamp is among the inputs, so that the routed views are copied again whenever the placed
# ones have been written over them.
views-eu: $(EU)/14_views.stamp
$(EU)/14_views.stamp: $(EU)/12_final.stamp $(EU)/8_abstract.stamp FORCE
	$(call stage,$@,$(EU)/12_final.odb $(EU)/12_final.spef $(EU)/8_abstract.stamp $(EU_VIEWS_SDC) $(FLOW_COMMON) $(EU_SETTINGS) flow/views.tcl, \
	  for corner in slow fast typ; do \
	    $(call layout_env,$(EU),eu_partition,$(EU)/12_final.odb,,$(EU_VIEWS_SDC)) CORNER=$$corner \
	    $(PNR_RUN) flow/views.tcl || exit 1; \
	  done && \
	  cp $(EU)/views/eu_partition.lef $(EU)/views/eu_partition_slow.lib $(EU)/views/eu_partition_fast.lib \
	    $(EU)/views/eu_partition_typ.lib $(EU)/abstract/)

# Equivalence of the CI flow's last netlist against the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder behind the build link.
equiv-eu: $(EU)/9_equiv.stamp
$(EU)/9_equiv.stamp: $(EU)/6_stitch.stamp FORCE
	$(call stage,$@,$(EU)/6_stitch.v $(EU)/1_synth.stamp tools/equiv_eu_partition.yaml tools/tools.mk, \
	  equiv=$$(readlink -m $(EU))/equiv && rm -rf $$equiv && mkdir -p $$equiv/in && \
	  $(EQUIV_REF_RUN) --top eu_partition $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -o $$equiv/in/ref.v $(EU_RTL) && \
	  scripts/drop_port.py eu_partition scan_out $(EU)/6_stitch.v $$equiv/in/net.v && \
	  cp -r $(EU)/1_synth/stages $$equiv/in/stages && \
	  sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/equiv_eu_partition.yaml > $$equiv/job.yaml && \
	  cd $$equiv && $(EQUIV_RUN) job.yaml)

# Top
# The top is synthesized and placed with the placed partition's abstract.
EU_VIEWS := $(EU)/abstract
synth-top: $(TOP)/1_synth.stamp
$(TOP)/1_synth.stamp: $(EU)/8_abstract.stamp FORCE
	$(call stage,$@,$(TOP_RTL) $(TOP_SDC_ALL) $(EU_VIEWS)/eu_partition_slow.lib tools/synth.tcl tools/tools.mk, \
	  DESIGN=splitseq SYNTH_DIR=$(TOP)/1_synth SYNTH_SDC=$(TOP_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_RTL="$(TOP_RTL)" SYNTH_LIBS="$(SLOW_LIBS) $(EU_VIEWS)/eu_partition_slow.lib" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(EU_VIEWS)/eu_partition.lef" \
	  SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_RUN))

floorplan-top: $(TOP)/2_floorplan.stamp
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.stamp FORCE
	$(call stage,$@,$(TOP)/1_synth/synth.v $(TOP_SDC_ALL) $(EU_VIEWS)/eu_partition.lef $(FLOW_COMMON) $(TOP_SETTINGS) flow/floorplan_top.tcl, \
	  $(call layout_env,$(TOP),splitseq,,$(TOP)/2_floorplan.odb,$(TOP_SDC)) NETLIST=$(TOP)/1_synth/synth.v \
	  $(PNR_RUN) flow/floorplan_top.tcl)

pdn-top: $(TOP)/3_pdn.stamp
$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.stamp FORCE
	$(call stage,$@,$(TOP)/2_floorplan.odb $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/pdn_top.tcl, \
	  $(call layout_env,$(TOP),splitseq,$(TOP)/2_floorplan.odb,$(TOP)/3_pdn.odb,$(TOP_SDC)) \
	  $(PNR_RUN) flow/pdn_top.tcl)

scan-top: $(TOP)/4_scan.stamp
$(TOP)/4_scan.stamp: $(TOP)/3_pdn.stamp FORCE
	$(call stage,$@,$(TOP)/3_pdn.odb $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/scan_swap.tcl, \
	  $(call layout_env,$(TOP),splitseq,$(TOP)/3_pdn.odb,$(TOP)/4_scan.odb,$(TOP_SDC)) \
	  $(PNR_RUN) flow/scan_swap.tcl)

gpl-top: $(TOP)/5_gpl.stamp
$(TOP)/5_gpl.stamp: $(TOP)/4_scan.stamp FORCE
	$(call stage,$@,$(TOP)/4_scan.odb $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/global_place.tcl, \
	  $(call layout_env,$(TOP),splitseq,$(TOP)/4_scan.odb,$(TOP)/5_gpl.odb,$(TOP_SDC)) \
	  $(PNR_RUN) flow/global_place.tcl)

stitch-top: $(TOP)/6_stitch.stamp
$(TOP)/6_stitch.stamp: $(TOP)/5_gpl.stamp FORCE
	$(call stage,$@,$(TOP)/5_gpl.odb $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/scan_stitch.tcl, \
	  $(call layout_env,$(TOP),splitseq,$(TOP)/5_gpl.odb,$(TOP)/6_stitch.odb,$(TOP_SDC)) \
	  $(PNR_RUN) flow/scan_stitch.tcl)

place-top: $(TOP)/7_place.stamp
$(TOP)/7_place.stamp: $(TOP)/6_stitch.stamp FORCE
	$(call stage,$@,$(TOP)/6_stitch.odb $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/detail_place.tcl, \
	  $(call layout_env,$(TOP),splitseq,$(TOP)/6_stitch.odb,$(TOP)/7_place.odb,$(TOP_SDC)) \
	  $(PNR_RUN) flow/detail_place.tcl)

# The top shows its M9 straps alone and half covering: its M8 pairs every 6.25 um would hide the
# cells and macros under them.
TOP_PICTURE = LEVEL=splitseq IMAGE=$(TOP)/splitseq_$(1).png DEF=$(TOP)/$(2) WIDTH=1200 POWER_LAYERS=M9 POWER_ALPHA=0.6 \
              BLOCK_LEFS=$(EU_VIEWS)/eu_partition.lef BLOCK_DEFS=$(EU)/$(2) $(PYTHON) flow/picture.py
picture-top: $(TOP)/7_place.stamp
	$(call TOP_PICTURE,placed,7_place.def)

# Top back end
# The routed and signed-off top is built on the partition's routed views, so these goals
# wait for them before the top is synthesized.
TOP_ROUTED_GOALS := cts-top repair-top grt-top route-top recover-top eco-top final-top gds-top views-top handoff signoff \
                    picture-routed
ifneq ($(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)),)
$(TOP)/1_synth.stamp: $(EU)/14_views.stamp
endif

# Scenes at the top time the partitions with their own view of each corner.
TOP_VIEWS   := $(EU_VIEWS)/eu_partition.lef $(EU_VIEWS)/eu_partition_slow.lib $(EU_VIEWS)/eu_partition_fast.lib
top_env      = $(call layout_env,$(TOP),splitseq,$(1),$(2),$(TOP_SDC)) \
               SLOW_LIBS="$(SLOW_LIBS) $(EU_VIEWS)/eu_partition_slow.lib" \
               FAST_LIBS="$(FAST_LIBS) $(EU_VIEWS)/eu_partition_fast.lib"

cts-top: $(TOP)/8_cts.stamp
$(TOP)/8_cts.stamp: $(TOP)/7_place.stamp FORCE
	$(call stage,$@,$(TOP)/7_place.odb $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/timing.tcl flow/cts_top.tcl, \
	  $(call top_env,$(TOP)/7_place.odb,$(TOP)/8_cts.odb) $(PNR_RUN) flow/cts_top.tcl)

repair-top: $(TOP)/9_repair.stamp
$(TOP)/9_repair.stamp: $(TOP)/8_cts.stamp FORCE
	$(call stage,$@,$(TOP)/8_cts.odb $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/timing.tcl flow/repair_timing.tcl, \
	  $(call top_env,$(TOP)/8_cts.odb,$(TOP)/9_repair.odb) $(PNR_RUN) flow/repair_timing.tcl)

grt-top: $(TOP)/10_grt.stamp
$(TOP)/10_grt.stamp: $(TOP)/9_repair.stamp FORCE
	$(call stage,$@,$(TOP)/9_repair.odb $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/timing.tcl flow/global_route.tcl, \
	  $(call top_env,$(TOP)/9_repair.odb,$(TOP)/10_grt.odb) $(PNR_RUN) flow/global_route.tcl)

route-top: $(TOP)/11_route.stamp
$(TOP)/11_route.stamp: $(TOP)/10_grt.stamp FORCE
	$(call stage,$@,$(TOP)/10_grt.odb $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/detail_route.tcl, \
	  $(call top_env,$(TOP)/10_grt.odb,$(TOP)/11_route.odb) $(PNR_RUN) flow/detail_route.tcl)

# Hold buffers that the routed top does not need are removed, the hold misses get delay cells on
# their own branches, and the changed nets are routed again. The ECO stage then repairs setup only
# (flow/hold_recovery.tcl and flow/eco.tcl say why).
recover-top: $(TOP)/11_recover.stamp
$(TOP)/11_recover.stamp: $(TOP)/11_route.stamp FORCE
	$(call stage,$@,$(TOP)/11_route.odb $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/timing.tcl flow/hold_fix.tcl flow/hold_recovery.tcl, \
	  $(call top_env,$(TOP)/11_route.odb,$(TOP)/11_recover.odb) $(PNR_RUN) flow/hold_recovery.tcl)

eco-top: $(TOP)/11_eco.stamp
$(TOP)/11_eco.stamp: $(TOP)/11_recover.stamp FORCE
	$(call stage,$@,$(TOP)/11_recover.odb $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/timing.tcl flow/hold_fix.tcl flow/hold_window.tcl flow/eco.tcl, \
	  $(call top_env,$(TOP)/11_recover.odb,$(TOP)/11_eco.odb) ECO_HOLD_REPAIR=0 $(PNR_RUN) flow/eco.tcl)

final-top: $(TOP)/12_final.stamp
$(TOP)/12_final.stamp: $(TOP)/11_eco.stamp FORCE
	$(call stage,$@,$(TOP)/11_eco.odb $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/timing.tcl flow/finish.tcl, \
	  $(call top_env,$(TOP)/11_eco.odb,$(TOP)/12_final.odb) $(PNR_RUN) flow/finish.tcl && ln -sf 12_final.def $(TOP)/final.def)

# The partitions' cells are left empty by the first step and filled from the partition's GDS.
gds-top: $(TOP)/13_gds.stamp
$(TOP)/13_gds.stamp: $(TOP)/12_final.stamp $(EU)/13_gds.stamp FORCE
	$(call stage,$@,$(TOP)/12_final.def $(EU)/final.gds $(EU_VIEWS)/eu_partition.lef flow/gds.py flow/merge_blocks.py, \
	  LEVEL=splitseq DEF=$(TOP)/12_final.def GDS=$(TOP)/own.gds MACRO_LEF="$(MACRO_LEF) $(EU_VIEWS)/eu_partition.lef" \
	    NO_LAYOUT="(fakeram|eu_partition)*" $(PYTHON) flow/gds.py && \
	  $(PYTHON) flow/merge_blocks.py $(TOP)/own.gds $(TOP)/final.gds $(EU)/final.gds)

# Top timing views, one session a corner
views-top: $(TOP)/14_views.stamp
$(TOP)/14_views.stamp: $(TOP)/12_final.stamp FORCE
	$(call stage,$@,$(TOP)/12_final.odb $(TOP)/12_final.spef $(TOP_VIEWS) $(TOP_SDC_ALL) $(FLOW_COMMON) $(TOP_SETTINGS) flow/views.tcl, \
	  for corner in slow fast typ; do \
	    $(call layout_env,$(TOP),splitseq,$(TOP)/12_final.odb,,$(TOP_VIEWS_SDC)) CORNER=$$corner \
	    $(PNR_RUN) flow/views.tcl || exit 1; \
	  done)

# Pictures of both routed levels
picture-routed: $(EU)/12_final.stamp $(TOP)/12_final.stamp
	$(call EU_PICTURE,routed,12_final.def)
	$(call TOP_PICTURE,routed,12_final.def)

# Hand-off to chip integration
# Each level's GDS, abstract, netlist, timing views and parasitics of each corner, constraints of
# each mode and corner, pin order and IR maps, with a manifest. handoff-views takes the databases
# as they stand, so that it can also run on a finished build that make should not touch.
HANDOFF         := $(BUILD)/handoff
HANDOFF_RUN     ?=
# The hand-off sessions only read and time the layouts, so they take fewer threads than a stage.
HANDOFF_THREADS ?= 4
handoff: gds-eu views-eu gds-top views-top
	@$(MAKE) --no-print-directory handoff-views

handoff-views: ir-maps
	@BUILD=$(BUILD) HANDOFF=$(HANDOFF) IR_MAPS=$(IR_MAPS) HANDOFF_RUN="$(HANDOFF_RUN)" PYTHON=$(PYTHON) \
	  THREADS=$(HANDOFF_THREADS) PNR="$(PNR_RUN)" scripts/handoff.sh

# Sign-off of both levels and the project's own checks on the final layouts
# Every check runs, and the goal fails if any of them failed. Flat timing runs one session for each
# mode and corner, because the six scenes in one session took 26 GB and 8.5 minutes, and one scene
# takes 2.9 GB and 40 seconds.
# The partition's sign-off shares the machine with the top's flow (8 threads), and the top's runs
# alone once the partition's has ended; the top's took up to 15 GB at 10 jobs.
SIGNOFF_JOBS    ?= 12
SIGNOFF_EU_JOBS ?= 6
# Sign-off compares each level's main figures with runs/signoff.csv. After a change that moves them,
# run it once with SIGNOFF_FLAGS=--record, which writes the file instead, and commit the file.
SIGNOFF_FLAGS   ?=
final_checks = \
	echo "== shift simulation of the final netlists"; \
	TOP_NETLIST=$(TOP)/12_final.v EU_NETLIST=$(EU)/12_final.v TOP_CHAINS=$(TOP)/chains.txt EU_CHAINS=$(EU)/chains.txt \
	  BUILD_DIR=$(BUILD)/shift-final \
	  tests/shift/run.sh || failed="$$failed shift"; \
	echo "== threshold and hold-buffer shares"; \
	$(PYTHON) scripts/check_cells.py $(EU)/12_final.v $(TOP)/12_final.v --lef $(EU_VIEWS)/eu_partition.lef \
	  || failed="$$failed cells"; \
	for level in eu_partition splitseq; do \
	  echo "== shift IR drop of $$level"; \
	  LEVEL=$$level DEF=$(BUILD)/$$level/final.def OUT_DIR=$(BUILD)/$$level/shift_ir SOURCES= \
	    BLOCK_POWER=$(EU)/shift_ir/shift_power.txt $(PNR_RUN) scripts/shift_ir.tcl || failed="$$failed shift_ir_$$level"; \
	done; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    echo "== flat timing across the hierarchy, $$mode $$corner"; \
	    MODES=$$mode CORNERS=$$corner TOP_NETLIST=$(TOP)/12_final.v PARTITION_NETLIST=$(EU)/12_final.v \
	      TOP_SPEF=$(TOP)/12_final.spef PARTITION_SPEF=$(EU)/12_final.spef REPORT_DIR=$(TOP)/flat_timing \
	      $(PNR_RUN) scripts/flat_timing.tcl || failed="$$failed flat_timing_$${mode}_$$corner"; \
	  done; \
	done

# The partition's sign-off runs beside the top's flow once the top's grid has given the
# partition its feed points, and the committed feed points must match both grids. The top's
# sign-off waits for the partition's verdict: it counts each partition with the power of the
# partition's own run, and started before that run had ended, it counted the partitions with no
# power of their own (the closing run at 52ec3ac). The project's own checks need only the final
# layouts, so they run while the partition's sign-off ends. Only a SIGNOFF PASS verdict counts.
signoff: gds-eu views-eu
	@start=$$(date +%s); failed=""; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory pdn-top || exit 1; \
	echo "== signoff: feed points from both grids"; \
	tclsh signoff/power_sources.tcl $(TOP)/3_pdn.def $(EU)/3_pdn.def && \
	  git diff --exit-code -- signoff/splitseq.sources.toml signoff/eu_partition.sources.toml \
	  || failed="$$failed feed_points"; \
	echo "== signoff: eu_partition, beside the top's flow"; \
	( signoff run signoff/eu_partition.toml -j $(SIGNOFF_EU_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eu_partition \
	    > $(BUILD)/signoff/eu_partition.log 2>&1 ) & \
	$(MAKE) --no-print-directory gds-top views-top || failed="$$failed top_flow"; \
	$(final_checks); \
	echo "== signoff: waiting for eu_partition's verdict"; \
	wait; \
	echo "== signoff: splitseq"; \
	signoff run signoff/splitseq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/splitseq \
	  2>&1 | tee $(BUILD)/signoff/splitseq.log; \
	for level in eu_partition splitseq; do \
	  verdict=$$(grep -o "SIGNOFF [A-Z]*" $(BUILD)/signoff/$$level.log | tail -n 1); \
	  echo "== signoff: $$level: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory ir-maps || failed="$$failed ir_maps"; \
	echo "== signoff: wall time $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "== signoff: FAILED:$$failed"; exit 1; fi; \
	echo "== signoff: every level and check passed"

# Shift IR drop of each level on its placed layout, before final ones exist
# SOURCES feeds the partition from another file, such as a bad case, and keeps the results
# apart. The top adds the partition's measured shift power, so the partition runs first.
shift-ir-eu: $(EU)/7_place.stamp
	LEVEL=eu_partition DEF=$(EU)/7_place.def SOURCES=$(SOURCES) OUT_DIR=$(EU)/shift_ir$(if $(SOURCES),_case) \
	  $(PNR_RUN) scripts/shift_ir.tcl

shift-ir-top: shift-ir-eu $(TOP)/7_place.stamp
	LEVEL=splitseq DEF=$(TOP)/7_place.def SOURCES= $(PNR_RUN) scripts/shift_ir.tcl

# IR maps of both modes at each level
# Shift maps are drawn from the shift IR script's files, functional ones from sign-off's ir
# check. A missing file fails the goal once every map that can be drawn is drawn.
IR_MAPS := $(BUILD)/ir_maps
ir-maps:
	@mkdir -p $(IR_MAPS); failed=""; \
	for level in eu_partition splitseq; do \
	  for mode in shift func; do \
	    if [ $$mode = shift ]; then folder=$(BUILD)/$$level/shift_ir; else folder=$(BUILD)/signoff/$$level/ir; fi; \
	    for net in VDD VSS; do \
	      voltages=$$folder/$$net.voltage.csv; \
	      if [ ! -f $$voltages ]; then \
	        echo "== $$level $$mode $$net: missing $$voltages"; failed="$$failed $$level/$$mode/$$net"; continue; \
	      fi; \
	      $(PYTHON) scripts/ir_map.py $$voltages $(IR_MAPS)/$${level}_$${mode}_$$net.png \
	        --liberty $(firstword $(TYP_LIBS)) --def $(BUILD)/$$level/2_floorplan.def \
	        --limits signoff/$$level.limits.toml --title "$$level $$mode $$net" \
	        || failed="$$failed $$level/$$mode/$$net"; \
	    done; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "== ir-maps: FAILED:$$failed"; exit 1; fi; \
	echo "== ir-maps: every map drawn in $(IR_MAPS)"

# Flat timing of the final netlists against a core clock that no path meets, which must fail
flat-timing-case:
	TIMER="$(PNR_RUN)" TOP_NETLIST=$(TOP)/12_final.v PARTITION_NETLIST=$(EU)/12_final.v \
	  TOP_SPEF=$(TOP)/12_final.spef PARTITION_SPEF=$(EU)/12_final.spef WORK_DIR=$(BUILD)/checks/flat_fast_clock \
	  tests/cases/flat_timing_fast_clock.sh

signoff-checks:
	@failed=""; \
	$(final_checks); \
	if [ -n "$$failed" ]; then echo "== checks: FAILED:$$failed"; exit 1; fi; \
	echo "== checks: all passed"

# CI: the partition through global placement, its checks, and the equivalence check
ci-flow: stitch-eu equiv-eu check-floorplan-eu

# CI: sign-off's function and early checks, the flow and the project's own checks
ci:
	scripts/ci.sh

# Floorplan and scan targets
check-floorplan: check-floorplan-eu check-floorplan-top
check-floorplan-eu: $(EU)/7_place.stamp
	LEVEL=eu_partition FLOORPLAN_DEF=$(EU)/2_floorplan.def DEF=$(EU)/7_place.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan-top: $(TOP)/7_place.stamp
	LEVEL=splitseq FLOORPLAN_DEF=$(TOP)/2_floorplan.def DEF=$(TOP)/7_place.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Floorplan check of a given layout, such as a bad case
check-floorplan-case:
	LEVEL=eu_partition FLOORPLAN_DEF=$(CASE) DEF=$(CASE) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Cell-share check of a given netlist or layout, such as a bad case
check-cells-case:
	$(PYTHON) scripts/check_cells.py $(CASE)

clean-eu:
	rm -rf $(EU)
clean-top:
	rm -rf $(TOP)

empty :=
space := $(empty) $(empty)
comma := ,
