# Release 2.1: hand-off views of the ECO partition and of the release top
# with it, and their read-back

ECO_VIEWS := build/views_eco
ECO_VIEWS_CHECK := build/views_eco_check

$(eval $(call views_rule,$(PARTITION),,$(ECO_PARTITION),$(ECO_VIEWS)/$(PARTITION)))
$(eval $(call views_rule,$(TOP),$(ECO_PARTITION)/final/$(PARTITION).lef,$(ECO_TOP),$(ECO_VIEWS)/$(TOP),$(ECO_BLOCK_VIEWS)))

# The ECO top's final stage is the release top's, copied without its figures,
# so its routed figures are the release top's own
$(eval $(call views_check_rule,$(PARTITION),,,eco-views-check-$(PARTITION),$(ECO_VIEWS),$(ECO_VIEWS_CHECK),$(ECO_PARTITION)))
$(eval $(call views_check_rule,$(TOP),--flat $(ECO_TOP)/flat --routed build/$(TOP)/final,\
	$(ECO_TOP)/flat/figures.txt $(ECO_VIEWS)/$(PARTITION)/manifest.csv,\
	eco-views-check-$(TOP),$(ECO_VIEWS),$(ECO_VIEWS_CHECK),$(ECO_TOP),$(ECO_BLOCK_VIEWS)))

.PHONY: eco-views eco-views-check eco-views-check-$(PARTITION) eco-views-check-$(TOP)
eco-views: $(ECO_VIEWS)/$(PARTITION)/manifest.csv $(ECO_VIEWS)/$(TOP)/manifest.csv
eco-views-check: eco-views-check-$(PARTITION) eco-views-check-$(TOP)
