# views of both levels for chip integration, from the final databases and signoff's parasitics
HANDOFF_WORK ?= $(CURDIR)/build/handoff
HANDOFF_OPENROAD = openroad -exit -no_splash -threads 4
handoff_corner_slow = WC
handoff_corner_typical = TC
handoff_corner_fast = BC
handoff_memories = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
handoff_libs_htb_port = $(call kit_libs,$(handoff_corner_$(1))) $(handoff_memories)
handoff_libs_htb_top = $(call kit_libs,$(handoff_corner_$(1))) $(TOP_PORT_VIEWS)/htb_port_$(1).lib
handoff_results_htb_port = $(PORT_RESULTS)
handoff_results_htb_top = $(TOP_RESULTS)

.PHONY: handoff handoff-htb_port handoff-htb_top

handoff: handoff-htb_port handoff-htb_top
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_WORK)

# one openroad session for each corner, since a view written with several loaded takes the slow delays
handoff-htb_port handoff-htb_top: handoff-%:
	rm -rf $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF_WORK)/$*
	cp $(handoff_results_$*)/6_final.gds $(HANDOFF_WORK)/$*/$*.gds
	cp $(handoff_results_$*)/1_2_yosys.v $(HANDOFF_WORK)/$*/$*_synth.v
	$(foreach corner,SS TT FF,cp build/signoff/$*/parasitics/$(corner).spef $(HANDOFF_WORK)/$*/$*_$(corner).spef;)
	$(foreach corner,slow typical fast,HANDOFF_LEVEL=$* HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_WORK)/$* \
	  HANDOFF_DB=$(handoff_results_$*)/6_final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/$*/$*_$(handoff_spef_$(corner)).spef \
	  HANDOFF_SDC_FUNC=$(CURDIR)/constraints/$*_func.sdc HANDOFF_LIBS='$(call handoff_libs_$*,$(corner))' \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/$*/$*_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*/$*_$(corner).log; exit 1; };)
	HANDOFF_LEVEL=$* HANDOFF_CORNER=typical HANDOFF_DIR=$(HANDOFF_WORK)/$* HANDOFF_MODES='func shift' \
	  HANDOFF_DB=$(handoff_results_$*)/6_final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/$*/$*_TT.spef \
	  HANDOFF_SDC_FUNC=$(CURDIR)/constraints/$*_func.sdc HANDOFF_SDC_SHIFT=$(CURDIR)/constraints/$*_shift.sdc \
	  HANDOFF_LIBS='$(call handoff_libs_$*,typical)' \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/$*/$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*/$*_sdc.log; exit 1; }

handoff_spef_slow = SS
handoff_spef_typical = TT
handoff_spef_fast = FF
