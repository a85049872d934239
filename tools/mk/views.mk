# Hand-off views of both levels for chip integration, in one folder with a manifest

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CPUS    ?= 4
HANDOFF_THREADS ?= 1
HANDOFF_RUN     := taskset -c $(HANDOFF_CPUS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func bist shift
HANDOFF_WORK     = $(HANDOFF_DIR)/work

# Netlists and parasitics come from the sign-off runs, which extract them
# from the final layouts (LEVEL/layout/final.v, LEVEL/parasitics/CORNER.spef).
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

# Routed database, GDS, the flow's last constraints and the sign-off run of
# each level. HANDOFF_TOP=eco1 takes the top of ECO 1's metal change, which
# runs on release 1.6's base alone (README, ECO 1).
HANDOFF_TOP ?= base
HANDOFF_TOP_RESULTS = $(if $(filter eco1,$(HANDOFF_TOP)),$(TOP_ECO1_RESULTS),$(TOP_ECO_RESULTS))
HANDOFF_TOP_FINAL   = $(if $(filter eco1,$(HANDOFF_TOP)),$(TOP_ECO1_FINAL),$(TOP_FINAL))
HANDOFF_RUN_mop_part = mop_part
HANDOFF_RUN_mop_top  = $(if $(filter eco1,$(HANDOFF_TOP)),mop_top_eco1,mop_top)
HANDOFF_DATABASE_mop_part = $(PART_RESULTS)/6_final.odb
HANDOFF_DATABASE_mop_top  = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_GDS_mop_part      = $(PART_FINAL)/mop_part.gds
HANDOFF_GDS_mop_top       = $(HANDOFF_TOP_FINAL)/mop_top.gds
HANDOFF_DEF_mop_part      = $(PART_FINAL)/mop_part.def
HANDOFF_DEF_mop_top       = $(HANDOFF_TOP_FINAL)/mop_top.def
HANDOFF_STAGE_SDC_mop_part = $(firstword $(wildcard $(PART_RESULTS)/6_final.sdc) $(PART_RESULTS)/6_1_fill.sdc)
HANDOFF_STAGE_SDC_mop_top  = $(firstword $(wildcard $(HANDOFF_TOP_RESULTS)/6_final.sdc) $(HANDOFF_TOP_RESULTS)/6_1_fill.sdc)

# Cell libraries of one corner in every threshold voltage, with the staging
# macro; the top also takes the partition's new view
HANDOFF_LIBS_mop_part = $(call asap7_libs,$(1))
HANDOFF_LIBS_mop_top  = $(call asap7_libs,$(1)) $(HANDOFF_DIR)/mop_part/mop_part_$(1).lib
handoff_libs = $(call HANDOFF_LIBS_$(HANDOFF_LEVEL),$(1))

# Cells that each level's netlist instantiates, for the view check
HANDOFF_CELL_LEFS_mop_part = $(filter-out %/asap7_tech_1x_201209.lef,$(PART_LEFS))
HANDOFF_CELL_LEFS_mop_top  = $(HANDOFF_CELL_LEFS_mop_part) $(HANDOFF_DIR)/mop_part/mop_part.lef
HANDOFF_CELL_LIBS          = $(ASAP7_LIB)/fakeram_256x128.lib

HANDOFF_LEVEL ?= mop_part
HANDOFF_OUT   ?= $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
HANDOFF_VIEW   = VIEW_DATABASE=$(HANDOFF_DATABASE_$(HANDOFF_LEVEL)) PLATFORM_DIR=$(ASAP7_DIR) \
  $(HANDOFF_RUN) $(PNR) -threads $(HANDOFF_THREADS) -no_init -exit flow/common/views.tcl

.PHONY: handoff handoff-level handoff-check handoff-manifest

handoff:
	rm -rf $(HANDOFF_DIR)/mop_part $(HANDOFF_DIR)/mop_top $(HANDOFF_DIR)/base $(HANDOFF_WORK) $(HANDOFF_DIR)/MANIFEST
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=mop_part
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=mop_top
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-manifest

# One level: copies of the GDS, netlist and parasitics, then the LEF, a
# Liberty for each corner and an SDC for each mode, each in a session of its
# own. The database, the final files and the sign-off run must hold one
# layout, since the netlist and parasitics come from the run and the rest
# does not.
handoff-level:
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)

	cmp $(basename $(HANDOFF_DATABASE_$(HANDOFF_LEVEL))).def $(HANDOFF_DEF_$(HANDOFF_LEVEL))
	grep -v '^# generated-by' $(HANDOFF_DEF_$(HANDOFF_LEVEL)) | cmp - $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(HANDOFF_LEVEL))/layout/final.def \
	  || { echo "handoff: the sign-off run of $(HANDOFF_LEVEL) is not of its final layout"; exit 1; }

	cp $(HANDOFF_GDS_$(HANDOFF_LEVEL)) $(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds
	cp $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(HANDOFF_LEVEL))/layout/final.v $(HANDOFF_OUT)/$(HANDOFF_LEVEL).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(HANDOFF_LEVEL))/parasitics/$$corner.spef $(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$corner.spef || exit 1; \
	done

	VIEW_KIND=lef VIEW_OUT=$(HANDOFF_OUT)/$(HANDOFF_LEVEL).lef $(HANDOFF_VIEW) \
	  > $(HANDOFF_WORK)/$(HANDOFF_LEVEL)_lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(HANDOFF_LEVEL)_lef.log; exit 1; }

	grep -v '^set_driving_cell' $(HANDOFF_STAGE_SDC_$(HANDOFF_LEVEL)) > $(HANDOFF_WORK)/$(HANDOFF_LEVEL)_model.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_WORK)/$(HANDOFF_LEVEL)_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in SS) libs="$(call handoff_libs,SS)";; TT) libs="$(call handoff_libs,TT)";; FF) libs="$(call handoff_libs,FF)";; esac; \
	  log=$(HANDOFF_WORK)/$(HANDOFF_LEVEL)_$$corner.log; \
	  VIEW_KIND=lib VIEW_LIBS="$$libs" VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_LEVEL)_model.sdc \
	    VIEW_SPEF=$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$corner.spef VIEW_LIBRARY=$(HANDOFF_LEVEL)_$$corner \
	    VIEW_OUT=$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$corner.lib $(HANDOFF_VIEW) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	done

	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_WORK)/$(HANDOFF_LEVEL)_$$mode.log; \
	  VIEW_KIND=sdc VIEW_CORNERS="$(HANDOFF_CORNERS)" VIEW_SDC=constraints/$(HANDOFF_LEVEL)/$$mode.sdc \
	    VIEW_LIBS_SS="$(call handoff_libs,SS)" VIEW_LIBS_TT="$(call handoff_libs,TT)" VIEW_LIBS_FF="$(call handoff_libs,FF)" \
	    $(foreach corner,$(HANDOFF_CORNERS),VIEW_SPEF_$(corner)=$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$(corner).spef) \
	    VIEW_OUT=$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$mode.sdc $(HANDOFF_VIEW) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  ! grep -q -- '-library' $(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$mode.sdc || { echo "handoff: $$mode.sdc names a library"; exit 1; }; \
	done

# Both levels' views against their netlists
handoff-check:
	status=0; \
	for level in mop_part mop_top; do \
	  case $$level in mop_part) lefs="$(HANDOFF_CELL_LEFS_mop_part)";; *) lefs="$(HANDOFF_CELL_LEFS_mop_top)";; esac; \
	  $(HANDOFF_RUN) python3 scripts/check_views.py $(HANDOFF_DIR)/$$level --level $$level \
	    --cell-lef $$lefs --cell-lib $(HANDOFF_CELL_LIBS) | tee $(HANDOFF_WORK)/check_$$level.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# The commit, whether the tree matched it, the sources, and every view with
# its size and checksum
handoff-manifest:
	set -eo pipefail; \
	commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain); \
	{ echo "Hand-off views of mop_part and mop_top, written by make handoff"; \
	  echo "commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "tree clean"; \
	  else echo "tree differs from the commit:"; echo "$$changes" | sed 's/^/  /'; fi; \
	  echo "layout databases: $(HANDOFF_DATABASE_mop_part) and $(HANDOFF_DATABASE_mop_top)"; \
	  echo "GDS: $(HANDOFF_GDS_mop_part) and $(HANDOFF_GDS_mop_top)"; \
	  echo "netlists and parasitics: the sign-off runs, $(HANDOFF_SIGNOFF)/LEVEL/layout/final.v and parasitics/CORNER.spef"; \
	  echo "Liberty: one corner a session, from the flow's last SDC without set_driving_cell"; \
	  echo "SDC: constraints/LEVEL/MODE.sdc as the timer holds it on the routed layout, sourcing nothing, its driving cell naming no library"; \
	  echo; echo "bytes sha256 file"; } > $(HANDOFF_DIR)/MANIFEST.tmp; \
	cd $(HANDOFF_DIR); \
	for file in $$(find mop_part mop_top -type f | sort); do \
	  size=$$(stat -c %s $$file); sum=$$(sha256sum $$file); \
	  echo "$$size $${sum%% *} $$file" >> MANIFEST.tmp; \
	done; \
	mv MANIFEST.tmp MANIFEST
	@sed -n '1,/^$$/p' $(HANDOFF_DIR)/MANIFEST

# The LEF comparison (scripts/lef_compare.py) must fail on a copy of the
# top's LEF with one supply rectangle taller
.PHONY: handoff-lef-probe
handoff-lef-probe:
	@sed '0,/^\( *RECT  [0-9.]* [0-9.]* [0-9.]*\) \([0-9.]*\) ;/s//\1 9.999 ;/' $(HANDOFF_DIR)/mop_top/mop_top.lef > $(HANDOFF_WORK)/probe.lef
	@! cmp -s $(HANDOFF_WORK)/probe.lef $(HANDOFF_DIR)/mop_top/mop_top.lef || { echo "handoff-lef-probe: the copy was not changed"; exit 1; }
	@if python3 scripts/lef_compare.py $(HANDOFF_DIR)/mop_top/mop_top.lef $(HANDOFF_WORK)/probe.lef; then \
	  echo "handoff-lef-probe: the comparison passed a changed LEF"; exit 1; fi
	@echo "handoff-lef-probe: the comparison fails on a changed LEF, as it should"
