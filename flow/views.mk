# Included by flow/checks.mk, after flow/backend.mk.

VIEW_CORNERS = slow typ fast
VIEW_CHECKS = $(BUILD)/reports/views

.PHONY: check-views check-views-bad check-kit check-kit-bad update-views

# timing views against flat timing of the routed layout, at each corner
$(VIEW_CHECKS)/%_flat.paths: $(RESULTS)/6_final.odb $(RESULTS)/6_final_%.spef scripts/view_paths.tcl $(COMMON)
	mkdir -p $(dir $@)
	PATHS_SIDE=flat PATHS_CORNER=$* PATHS_DB=$(RESULTS)/6_final.odb PATHS_SPEF=$(RESULTS)/6_final_$*.spef PATHS_OUT=$@ \
		$(OPENROAD) scripts/view_paths.tcl 2>&1 | tee $(LOGS)/view_paths_$*.log

# every corner runs, and the target fails if any one did
check-views: $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/chirp_acq_$(corner).lib $(VIEW_CHECKS)/$(corner)_flat.paths)
	(status=0; for corner in $(VIEW_CORNERS); do \
		rm -f $(VIEW_CHECKS)/$${corner}_view.paths; \
		PATHS_SIDE=model PATHS_LIB=$(RESULTS)/chirp_acq_$$corner.lib PATHS_CLOCKS=$(VIEW_CHECKS)/$${corner}_flat.paths \
			PATHS_OUT=$(VIEW_CHECKS)/$${corner}_view.paths sta -no_init -exit scripts/view_paths.tcl || status=1; \
		tclsh scripts/check_views.tcl $$corner $(RESULTS)/chirp_acq_$$corner.lib $(VIEW_CHECKS)/$${corner}_flat.paths \
			$(VIEW_CHECKS)/$${corner}_view.paths || status=1; \
	done; exit $$status) 2>&1 | tee $(LOGS)/check_views.log

check-views-bad: $(RESULTS)/chirp_acq_slow.lib $(VIEW_CHECKS)/slow_flat.paths
	tests/cases/check_views_bad.sh $(RESULTS)/chirp_acq_slow.lib $(VIEW_CHECKS)/slow_flat.paths $(VIEW_CHECKS)/bad \
		2>&1 | tee $(LOGS)/check_views_bad.log

# run-time kit against the installed one, and copies with a loosening planted
check-kit: $(KIT)/kit.done
	tclsh scripts/check_kit.tcl $(KIT) $(SDC)

check-kit-bad: $(KIT)/kit.done
	tests/cases/check_kit_bad.sh $(KIT) $(CHECKS)/kit_bad

# views that sign-off compares with the rebuilt ones
update-views: $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/chirp_acq_$(corner).lib)
	mkdir -p signoff/views
	cp $^ signoff/views/
