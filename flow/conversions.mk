# Unit conversions against their parent commits: the stage gates of release 1.1 and the changes of
# release 2.0 for 800 ps

# Each unit is taken from git at the conversion commit and at its parent, with the parameters that
# the block gives it. Two conversions also moved a register's load to other cycles, so their child
# copy gets that register back as the parent had it (tests/conversions), and only the other gates
# are proved. The skid commit changed what the egress does, so its job must find a difference.
CONVERSIONS := fifo len_patch shift_head packet_setup sa_table parser desc_queue egress_skid \
    setup_window sa_table_compare fifo_compare desc_queue_compare len_patch_adders ingress_length
CONVERSION_DIR ?= $(OUT_DIR)/conversions
CONVERSION_THREADS ?= 4
CONVERSION_BUDGET ?= 1800

fifo_COMMIT := ba75f4f
fifo_UNIT := afu_fifo
fifo_FILES := afu_pkg afu_fifo afu_sram_64x256 afu_clock_gate
fifo_PARAMETERS := CTRL_GROUP=1
fifo_CHILD_SED := tests/conversions/fifo_read_clocks.sed

len_patch_COMMIT := fa2603d
len_patch_UNIT := afu_len_patch
len_patch_FILES := afu_pkg afu_len_patch afu_clock_gate
len_patch_PARAMETERS := CTRL_GROUP=2

shift_head_COMMIT := d200524
shift_head_UNIT := afu_shift_head
shift_head_FILES := afu_pkg afu_shift_head afu_header_build afu_mask afu_shift_tail afu_clock_gate
shift_head_PARAMETERS := CTRL_GROUP=3

packet_setup_COMMIT := 3ba5208
packet_setup_UNIT := afu_packet_setup
packet_setup_FILES := afu_pkg afu_packet_setup afu_clock_gate
# QUEUE_GROUPS is 8'b11_01_00_00
packet_setup_PARAMETERS := CTRL_GROUP=0 QUEUE_GROUPS=208
packet_setup_CHILD_SED := tests/conversions/setup_head_every_cycle.sed

sa_table_COMMIT := beaaeba
sa_table_UNIT := afu_sa_table
sa_table_FILES := afu_pkg afu_sa_table afu_sram_256x128 afu_clock_gate
sa_table_PARAMETERS := CTRL_GROUP=1

parser_COMMIT := 115c184
parser_UNIT := afu_parser
parser_FILES := afu_pkg afu_parser afu_clock_gate
parser_PARAMETERS := CTRL_GROUP=0

desc_queue_COMMIT := 180303c
desc_queue_UNIT := afu_desc_queue
desc_queue_FILES := afu_pkg afu_desc_queue afu_sram_128x64 afu_clock_gate
desc_queue_PARAMETERS := CTRL_GROUP=3

egress_skid_COMMIT := 07c8a9f
egress_skid_UNIT := afu_egress
egress_skid_FILES := afu_egress afu_clock_gate
egress_skid_PARAMETERS := CTRL_GROUP=2
egress_skid_EXPECT := 1
egress_skid_CHANGE := one skid entry in place of two, and adv falls at an occupancy of two

# Release 2.0's changes for 800 ps, each proved against its parent commit
setup_window_COMMIT := bf511ef
setup_window_UNIT := afu_back_end
setup_window_FILES := afu_pkg afu_back_end afu_packet_setup afu_sa_table afu_sram_256x128 afu_len_patch afu_shift_head \
    afu_header_build afu_mask afu_shift_tail afu_len_crc afu_egress afu_clock_gate
setup_window_CLOCKS = $(subst $(space),$(comma) ,$(foreach domain,back fifo,$(foreach group,0 1 2 3,'clk_$(domain)[$(group)]')))

sa_table_compare_COMMIT := fbafd81
sa_table_compare_UNIT := afu_sa_table
sa_table_compare_FILES := afu_pkg afu_sa_table afu_sram_256x128 afu_clock_gate
sa_table_compare_PARAMETERS := CTRL_GROUP=1

fifo_compare_COMMIT := fbafd81
fifo_compare_UNIT := afu_fifo
fifo_compare_FILES := afu_pkg afu_fifo afu_sram_64x256 afu_clock_gate
fifo_compare_PARAMETERS := CTRL_GROUP=3

desc_queue_compare_COMMIT := fbafd81
desc_queue_compare_UNIT := afu_desc_queue
desc_queue_compare_FILES := afu_pkg afu_desc_queue afu_sram_128x64 afu_clock_gate
desc_queue_compare_PARAMETERS := CTRL_GROUP=3

len_patch_adders_COMMIT := a5367c6
len_patch_adders_UNIT := afu_len_patch
len_patch_adders_FILES := afu_pkg afu_len_patch afu_clock_gate
len_patch_adders_PARAMETERS := CTRL_GROUP=3

ingress_length_COMMIT := edcb714
ingress_length_UNIT := afu_ingress
ingress_length_FILES := afu_pkg afu_ingress afu_clock_gate
ingress_length_PARAMETERS := CTRL_GROUP=2

.PHONY: conversion-equivalence conversion-equivalence-case $(addprefix conversion-,$(CONVERSIONS))

# One line a conversion, with the logs in each conversion's folder
conversion-equivalence:
	@mkdir -p $(CONVERSION_DIR)
	@folder=$$(realpath $(CONVERSION_DIR)); status=0; \
	for name in $(CONVERSIONS); do \
	    $(MAKE) --no-print-directory conversion-$$name CONVERSION_DIR=$$folder THREADS=$(CONVERSION_THREADS) \
	        > $$folder/$$name.log 2>&1 || status=1; \
	    grep '^conversion ' $$folder/$$name.log \
	        || { tail -5 $$folder/$$name.log; echo "conversion $$name: FAIL, no result, log $$folder/$$name.log"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "conversion equivalence: PASS, $(words $(CONVERSIONS)) conversions"; \
	else echo "conversion equivalence: FAIL, logs in $$folder"; fi; \
	exit $$status

# A conversion passes when both netlists match their own RTL and the conversion job ends as
# expected, in an equivalence unless NAME_EXPECT gives another exit status. CONVERSION_CASE_SED
# changes the child once more, for the bad case below.
$(addprefix conversion-,$(CONVERSIONS)): conversion-%:
	@start=$$(date +%s); folder=$(CONVERSION_DIR)/$*; \
	rm -rf $$folder && mkdir -p $$folder/parent/rtl $$folder/child/rtl; \
	for file in $($*_FILES); do \
	    git show $($*_COMMIT)^:rtl/$$file.sv > $$folder/parent/rtl/$$file.sv \
	    && git show $($*_COMMIT):rtl/$$file.sv > $$folder/child/rtl/$$file.sv \
	    || { echo "conversion $* ($($*_COMMIT)): FAIL, no rtl/$$file.sv in git at $($*_COMMIT) or its parent"; exit 1; }; \
	done; \
	for script in $($*_CHILD_SED) $(CONVERSION_CASE_SED); do \
	    cp $$folder/child/rtl/$($*_UNIT).sv $$folder/child/unchanged.sv; \
	    sed -i -f $$script $$folder/child/rtl/$($*_UNIT).sv; \
	    ! cmp -s $$folder/child/unchanged.sv $$folder/child/rtl/$($*_UNIT).sv \
	        || { echo "conversion $* ($($*_COMMIT)): FAIL, $$script changes nothing"; exit 1; }; \
	done; \
	rm -f $$folder/child/unchanged.sv; \
	echo $$start > $$folder/start
	$(call unit_netlist,$(CONVERSION_DIR)/$*/parent,$($*_UNIT),$($*_PARAMETERS),$(patsubst %,rtl/%.sv,$($*_FILES)))
	$(call unit_netlist,$(CONVERSION_DIR)/$*/child,$($*_UNIT),$($*_PARAMETERS),$(patsubst %,rtl/%.sv,$($*_FILES)))
	$(call conversion_jobs,$(CONVERSION_DIR)/$*,$($*_UNIT),$($*_CLOCKS))
	@folder=$(CONVERSION_DIR)/$*; \
	($(call prove_conversion,$$folder)) > $$folder/proofs.txt; cat $$folder/proofs.txt; \
	seconds=$$(( $$(date +%s) - $$(cat $$folder/start) )); \
	exits=$$(sed -n 's/^job [a-z]*: exit \([0-9]*\),.*/\1/p' $$folder/proofs.txt | paste -sd ' '); \
	conversion=$$(sed -n 's/^job conversion: exit [0-9]*, //p' $$folder/proofs.txt); \
	netlists=$$(sed -n 's/^job \(parent\|child\): exit 0, \([0-9]*\) points.*/\2/p' $$folder/proofs.txt | paste -sd ' ' | sed 's/ / and /'); \
	if [ "$$exits" != "0 0 $(or $($*_EXPECT),0)" ]; then \
	    echo "conversion $* ($($*_COMMIT), $($*_UNIT)): FAIL, exits $$exits for parent, child and conversion, $$seconds s"; exit 1; \
	elif [ "$(or $($*_EXPECT),0)" = 0 ]; then \
	    result="PASS, equivalent register by register"; \
	else result="PASS, not equivalent as expected, $($*_CHANGE)"; fi; \
	echo "conversion $* ($($*_COMMIT), $($*_UNIT)): $$result, $$conversion; RTL to netlist $$netlists points, $$seconds s in all$(if $($*_CHILD_SED), (child with $($*_CHILD_SED)))"

# A wrong gate enable must end in a non-equivalence of the two netlists (exit 1), while each
# netlist still passes against its own RTL.
CONVERSION_CASE ?= desc_queue
CONVERSION_CASE_INPUT ?= tests/cases/conversion_head_no_pop.sed
conversion-equivalence-case:
	@mkdir -p $(CONVERSION_DIR)/case
	@folder=$$(realpath $(CONVERSION_DIR)/case); \
	$(MAKE) --no-print-directory conversion-$(CONVERSION_CASE) CONVERSION_DIR=$$folder THREADS=$(CONVERSION_THREADS) \
	    CONVERSION_CASE_SED=$(CONVERSION_CASE_INPUT) > $$folder/case.log 2>&1; \
	grep -E '^job ' $$folder/case.log; \
	if grep -q '^job parent: exit 0,' $$folder/case.log && grep -q '^job child: exit 0,' $$folder/case.log \
	    && grep -q '^job conversion: exit 1,' $$folder/case.log; then \
	    echo "conversion equivalence case: PASS, $(CONVERSION_CASE_INPUT) ends in a non-equivalence"; \
	else echo "conversion equivalence case: FAIL, expected exits 0, 0 and 1, log $$folder/case.log"; exit 1; fi
