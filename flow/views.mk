# ------------------------------------------------------------------
# views.mk
# Hand-off views of both revisions, read back
# ------------------------------------------------------------------

# Each revision's views are built from its final database into
# REVISION/views, and what only the checks use goes to
# REVISION/views_work. The rules are patterns on the revision's build
# folder, so one set serves BUILD and ECO_BUILD alike.

ifndef ECO_BUILD
$(error views.mk names ECO_BUILD, so it is included after flow/backend.mk)
endif

VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift

export VIEW_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export VIEW_LIBS_TYP  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $(ADDITIONAL_TYP_LIBS)
export VIEW_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

VIEW_FILES = ztf_engine.gds ztf_engine.lef ztf_engine.v ztf_engine_pins.csv \
             $(foreach corner,$(VIEW_CORNERS),ztf_engine_$(corner).lib ztf_engine_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),ztf_engine_$(mode).sdc)

# The SDC takes the ECO revision's clock period from the environment,
# and must not inherit one for the 133 MHz revision.
revision_period = $(if $(filter $(ECO_BUILD),$(1)),ZTF_CLK_PERIOD=$(ECO_PERIOD),env -u ZTF_CLK_PERIOD)

view_paths = VIEWS=$(1)/views VIEWS_WORK=$(1)/views_work INPUT=$(1)/6_final.odb

.PHONY: views views-base views-eco

views: views-base views-eco

views-base: $(BUILD)/views_work/check.txt

views-eco: $(ECO_BUILD)/views_work/check.txt

# The final stage writes the nominal SPEF together with its database.
%/6_final.spef: %/6_final.odb ;

# Pattern targets would otherwise be removed as intermediate files.
.PRECIOUS: %/6_final.spef $(addprefix %/views/,$(VIEW_FILES)) \
           %/views_work/ztf_engine_model.sdc %/views_work/ztf_engine_ports.sdc

# ================================================================== GDS
%/views/ztf_engine.gds: %/6_final.gds
	mkdir -p $*/views
	ln -sf ../6_final.gds $@

# ================================================================== abstract, netlist, pins, SPEF
%/views/ztf_engine.lef %/views/ztf_engine.v %/views/ztf_engine_pins.csv \
%/views/ztf_engine_slow.spef %/views/ztf_engine_typ.spef %/views/ztf_engine_fast.spef: \
        %/6_final.odb %/6_final.spef flow/scripts/views.tcl flow/scripts/pin_order.tcl flow/scripts/parasitics.tcl
	mkdir -p $*/views $*/views_work $*/logs
	$(call view_paths,$*) SPEF=$*/6_final.spef $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $*/logs/views.log

# ================================================================== SDC by mode
%/views/ztf_engine_func.sdc %/views/ztf_engine_shift.sdc: \
        %/6_final.odb %/views/ztf_engine_slow.spef flow/scripts/mode_sdc.tcl flow/scripts/load.tcl \
        flow/scripts/parasitics.tcl $(SDC_FILE)
	for mode in $(VIEW_MODES); do \
	    $(call revision_period,$*) $(call view_paths,$*) MODE=$$mode \
	        $(OPENROAD) flow/scripts/mode_sdc.tcl 2>&1 | tee $*/logs/views_$$mode.log || exit 1; \
	done

%/views_work/ztf_engine_model.sdc %/views_work/ztf_engine_ports.sdc: %/views/ztf_engine_func.sdc flow/scripts/model_sdc.tcl
	$(call view_paths,$*) $(OPENROAD) flow/scripts/model_sdc.tcl 2>&1 | tee $*/logs/views_model_sdc.log

# ================================================================== timing models
# One session for each corner (timing_view.tcl).
%/views/ztf_engine_slow.lib %/views/ztf_engine_typ.lib %/views/ztf_engine_fast.lib: \
        %/6_final.odb %/views/ztf_engine_slow.spef %/views_work/ztf_engine_model.sdc flow/scripts/timing_view.tcl
	for corner in $(VIEW_CORNERS); do \
	    $(call view_paths,$*) CORNER=$$corner \
	        $(OPENROAD) flow/scripts/timing_view.tcl 2>&1 | tee $*/logs/views_$$corner.log || exit 1; \
	done

# ================================================================== read-back and comparison
# Every view is read by the tool that will use it. The models are timed
# in a test top and compared, port by port, with the block's netlist
# and SPEF at each corner (check_block.tcl states the tolerance). Every
# corner is compared before the step fails, so that all figures are seen.
VIEW_CHECKS = flow/scripts/check_gds.py flow/scripts/check_model.tcl flow/scripts/check_block.tcl \
              flow/scripts/check_sdc.tcl flow/scripts/port_timing.tcl

%/views_work/check.txt: $(addprefix %/views/,$(VIEW_FILES)) $(VIEW_CHECKS)
	rm -f $@
	$(PYTHON_EXE) flow/scripts/check_gds.py --gds $*/views/ztf_engine.gds --lef $*/views/ztf_engine.lef \
	    --netlist $*/views/ztf_engine.v 2>&1 | tee $*/logs/check_gds.log
	$(call view_paths,$*) $(OPENROAD) flow/scripts/check_model.tcl 2>&1 | tee $*/logs/check_model.log
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    $(call view_paths,$*) CORNER=$$corner \
	        $(OPENROAD) flow/scripts/check_block.tcl 2>&1 | tee $*/logs/check_block_$$corner.log || status=1; \
	done; \
	for mode in $(VIEW_MODES); do \
	    $(call view_paths,$*) MODE=$$mode \
	        $(OPENROAD) flow/scripts/check_sdc.tcl 2>&1 | tee $*/logs/check_sdc_$$mode.log || status=1; \
	done; \
	exit $$status
	cat $(foreach corner,$(VIEW_CORNERS),$*/views_work/compare_$(corner).txt) \
	    $(foreach mode,$(VIEW_MODES),$*/views_work/budgets_$(mode).txt) >$@
