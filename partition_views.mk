# Release 3.0: the reused partition's files against release 1.2's
#
# Included after grade.mk. The rectangular top reads release 1.2's
# partition unchanged, so every file of it that the top reads must equal
# the one built from release 1.2's own commit.

RELEASE_1_2 := 6dccfb8
PARTITION_VIEWS := tests/cases/partition_views_rect.sha256
PARTITION_VIEW_FILES := $(addprefix $(CHANNEL_ECO)/,channel.lef channel_slow.lib channel_typ.lib channel_fast.lib \
	channel.gds final.def final.v)
PARTITION_VIEWS_FAULT := $(BUILD)/partition_views_fault

.PHONY: partition-views-rect partition-views-rect-fault partition-views-list

partition-views-rect: $(PARTITION_VIEW_FILES) scripts/partition_views.py $(PARTITION_VIEWS)
	python3 scripts/partition_views.py check $(CHANNEL_ECO) $(PARTITION_VIEWS)

# The check must fail on a copy with one byte of the GDS changed, past the
# dates that it leaves out, and on a copy without the netlist
partition-views-rect-fault: $(PARTITION_VIEW_FILES) scripts/partition_views.py $(PARTITION_VIEWS) tests/faults/change_byte.py
	rm -rf $(PARTITION_VIEWS_FAULT)
	mkdir -p $(PARTITION_VIEWS_FAULT)/changed_byte $(PARTITION_VIEWS_FAULT)/missing_file
	cp $(PARTITION_VIEW_FILES) $(PARTITION_VIEWS_FAULT)/changed_byte/
	python3 tests/faults/change_byte.py $(PARTITION_VIEWS_FAULT)/changed_byte/channel.gds
	! python3 scripts/partition_views.py check $(PARTITION_VIEWS_FAULT)/changed_byte $(PARTITION_VIEWS) \
		> $(PARTITION_VIEWS_FAULT)/changed_byte.log
	grep "^FAIL partition views" $(PARTITION_VIEWS_FAULT)/changed_byte.log
	cp $(filter-out %/final.v,$(PARTITION_VIEW_FILES)) $(PARTITION_VIEWS_FAULT)/missing_file/
	! python3 scripts/partition_views.py check $(PARTITION_VIEWS_FAULT)/missing_file $(PARTITION_VIEWS) \
		> $(PARTITION_VIEWS_FAULT)/missing_file.log
	grep "^FAIL partition views" $(PARTITION_VIEWS_FAULT)/missing_file.log

# Rewrite the list from release 1.2, built in a clone of its own commit with
# an empty build folder
PARTITION_VIEWS_RELEASE := $(BUILD)/release_1_2
partition-views-list: scripts/partition_views.py
	rm -rf $(PARTITION_VIEWS_RELEASE)
	git clone -q --no-checkout . $(PARTITION_VIEWS_RELEASE)
	git -C $(PARTITION_VIEWS_RELEASE) checkout -q $(RELEASE_1_2)
	$(MAKE) -C $(PARTITION_VIEWS_RELEASE) abstract-channel-eco build/channel_eco/channel.gds \
		> $(PARTITION_VIEWS_RELEASE).log 2>&1 || { tail -20 $(PARTITION_VIEWS_RELEASE).log; exit 1; }
	python3 scripts/partition_views.py write $(PARTITION_VIEWS_RELEASE) $(PARTITION_VIEWS) "release 1.2"
