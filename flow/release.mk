# Hand-off views of both levels, and the full sign-off from a clean checkout
HANDOFF := build/handoff

.PHONY: top-views views signoff

# Top abstract: LEF, and one Liberty view a corner, each in its own session
top-views: top-final
	$(STAGE) $(TOP_BUILD)/.views.stamp -i scripts/top_views.tcl $(TOP_COMMON) \
	  -i $(TOP_BUILD)/6_final.odb -o $(TOP_BUILD)/sgm_top.lef -o $(TOP_BUILD)/sgm_top_slow.lib \
	  -o $(TOP_BUILD)/sgm_top_typical.lib -o $(TOP_BUILD)/sgm_top_fast.lib -- bash -c \
	  'for view in lef slow typical fast; do TOP_VIEW=$$view $(TOP_RUN) $(TOP_BUILD)/logs/7_views_$$view.log scripts/top_views.tcl; done'

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level
views: slice-views top-views
	for level in sgm_slice sgm_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp build/$$level/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp build/$$level/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp build/$$level/$$level.lef build/$$level/$$level\_*.lib $(HANDOFF)/$$level/ && \
	  cp constraints/$$level.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

# Every level to GDS, then the sign-off command and the project's own checks. Every
# level and check is judged, and the target fails if any of them fails.
signoff: views
	status=0; \
	signoff run signoff/sgm_slice.toml || status=1; \
	signoff run signoff/sgm_top.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) scan-sim || status=1; \
	exit $$status
