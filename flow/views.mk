# HAND-OFF VIEWS
# Each revision gets its netlist, LEF abstract, SDC and SPEF from one session on its final
# database, a Liberty model from one session per corner, the pin order and the check that
# they agree. The pins are frozen, so both revisions must give the same pin order.
VIEWS = build/views
VIEWS_CORNERS = slow typ fast
VIEWS_OPENROAD = openroad -exit -no_init -threads 1
views_gds_base = $(BUILD)/final.gds
views_db_base = $(BUILD)/final.odb
views_period_base = 7.58
views_gds_eco = $(BUILD)/eco.gds
views_db_eco = $(BUILD)/eco.odb
views_period_eco = 7.27

.PHONY: views views-base views-eco check-views-bad

# $(1) is the revision. The routed database is written beside its GDS.
define views_rules
$(VIEWS)/$(1)/xeng.v $(VIEWS)/$(1)/xeng.lef $(VIEWS)/$(1)/xeng.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/xeng_$(corner).spef) &: \
		$(views_gds_$(1)) flow/views.tcl flow/routed.tcl flow/setup.tcl constraints/xeng_func.sdc
	@mkdir -p $(VIEWS)/$(1) $(LOGS)
	VIEWS_DB=$(views_db_$(1)) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_PERIOD=$(views_period_$(1)) VIEWS_PART=netlist \
		$(VIEWS_OPENROAD) flow/views.tcl > $(LOGS)/views_$(1)_netlist.log 2>&1 \
		|| { tail -30 $(LOGS)/views_$(1)_netlist.log; exit 1; }

$(VIEWS)/$(1)/xeng_%.lib: $(VIEWS)/$(1)/xeng_%.spef flow/views.tcl
	VIEWS_DB=$(views_db_$(1)) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_PERIOD=$(views_period_$(1)) VIEWS_PART=timing \
		VIEWS_CORNER=$$* $(VIEWS_OPENROAD) flow/views.tcl > $(LOGS)/views_$(1)_$$*.log 2>&1 \
		|| { tail -30 $(LOGS)/views_$(1)_$$*.log; exit 1; }

$(VIEWS)/$(1)/pin_order.csv: $(VIEWS)/$(1)/xeng.lef scripts/pin_order.py
	python3 scripts/pin_order.py $(VIEWS)/$(1)/xeng.lef -o $$@

views-$(1): $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/xeng_$(corner).lib) $(VIEWS)/$(1)/pin_order.csv
	python3 scripts/check_views.py --lef $(VIEWS)/$(1)/xeng.lef \
		--liberty $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/xeng_$(corner).lib) --pins $(VIEWS)/$(1)/pin_order.csv
endef
$(eval $(call views_rules,base))
$(eval $(call views_rules,eco))

views: views-base views-eco
	cmp $(VIEWS)/base/pin_order.csv $(VIEWS)/eco/pin_order.csv
	$(MAKE) check-views-bad

# The check must fail on the base's LEF without m_axis_tlast, naming the pin, and on a
# missing Liberty file.
VIEWS_LIBERTY_BASE = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/base/xeng_$(corner).lib)
check-views-bad: $(VIEWS_LIBERTY_BASE) $(VIEWS)/base/pin_order.csv
	rm -rf $(VIEWS)/bad && mkdir -p $(VIEWS)/bad
	sed -f tests/cases/views_missing_pin.sed $(VIEWS)/base/xeng.lef > $(VIEWS)/bad/xeng.lef
	if cmp -s $(VIEWS)/base/xeng.lef $(VIEWS)/bad/xeng.lef; then echo "views_missing_pin.sed removed nothing"; exit 1; fi
	if python3 scripts/check_views.py --lef $(VIEWS)/bad/xeng.lef --liberty $(VIEWS_LIBERTY_BASE) \
		--pins $(VIEWS)/base/pin_order.csv > $(VIEWS)/bad/missing_pin.log 2>&1; then \
		echo "check_views passed a LEF without m_axis_tlast"; exit 1; fi
	grep -q '^FAIL pin m_axis_tlast is in .*xeng_slow.lib but not in $(VIEWS)/bad/xeng.lef$$' $(VIEWS)/bad/missing_pin.log
	if python3 scripts/check_views.py --lef $(VIEWS)/base/xeng.lef --liberty $(VIEWS)/bad/xeng_missing.lib \
		--pins $(VIEWS)/base/pin_order.csv > $(VIEWS)/bad/missing_liberty.log 2>&1; then \
		echo "check_views passed a missing Liberty file"; exit 1; fi
	grep -q '^CHECK VIEWS FAIL: an input is missing or could not be read$$' $(VIEWS)/bad/missing_liberty.log
	tail -1 $(VIEWS)/bad/missing_pin.log
	@echo "check_views: fails on a LEF without m_axis_tlast and on a missing Liberty file"
