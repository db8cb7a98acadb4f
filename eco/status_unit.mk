# ---------------------------------------------------------------------------
# status_unit.mk : status unit testbench of the OVERFLOW count
# ---------------------------------------------------------------------------

STATUS_UNIT_SIM   = $(ECO_BUILD)/status_unit
STATUS_UNIT_BAD   = $(ECO_BUILD)/status_unit_bad
STATUS_UNIT_BENCH = eco/sim/status_unit_tb.sv
STATUS_UNIT_RTL   = $(addprefix $(ECO_SOURCE)/rtl/,chitral_pkg.sv sync_bit.sv fifo_async.sv status_link.sv)

# $(call status_unit_list,status.sv,file list)
status_unit_list = printf '%s\n' $(STATUS_UNIT_RTL) $(1) $(STATUS_UNIT_BENCH) > $(2)

# ---------------------------------------------------------------------------
# Run on the patched copy
# ---------------------------------------------------------------------------

# The log must hold the verdict STATUS PASS and no STATUS FAIL, and the
# simulator must exit 0.
.PHONY: eco-status-unit
eco-status-unit: $(ECO_SOURCE)/applied
	@mkdir -p $(STATUS_UNIT_SIM)
	@$(call status_unit_list,$(ECO_SOURCE)/rtl/status.sv,$(STATUS_UNIT_SIM)/files.f)
	@log=$(STATUS_UNIT_SIM)/status.log; \
	$(call run_simulation,$(STATUS_UNIT_SIM)/files.f,status_unit_tb,$$log); status=$$?; \
	grep -E '^STATUS (SCENARIO|CHECKED)' $$log; \
	if grep -q 'STATUS FAIL' $$log; then grep -m 20 'STATUS FAIL' $$log; echo "FAIL: the status unit bench failed"; false; \
	elif [ $$status -ne 0 ]; then tail -20 $$log; echo "FAIL: the simulator exited with $$status"; false; \
	elif ! grep -q '^STATUS PASS' $$log; then tail -20 $$log; echo "FAIL: the status unit bench gave no verdict"; false; \
	else echo "PASS: the status unit bench passed on the patched copy"; fi

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# $(call status_unit_bad,name,sed script): a copy of status.sv with the
# fault planted, on which the bench must fail with its verdict
define status_unit_bad
	@mkdir -p $(STATUS_UNIT_BAD)/$(1)
	@sed -e '$(2)' $(ECO_SOURCE)/rtl/status.sv > $(STATUS_UNIT_BAD)/$(1)/status.sv
	@if cmp -s $(ECO_SOURCE)/rtl/status.sv $(STATUS_UNIT_BAD)/$(1)/status.sv; then \
	  echo "FAIL: the plant $(1) changes nothing in status.sv"; false; fi
	@$(call status_unit_list,$(STATUS_UNIT_BAD)/$(1)/status.sv,$(STATUS_UNIT_BAD)/$(1)/files.f)
	@log=$(STATUS_UNIT_BAD)/$(1)/status.log; \
	if $(call run_simulation,$(STATUS_UNIT_BAD)/$(1)/files.f,status_unit_tb,$$log); then \
	  echo "FAIL: the status unit bench passed the plant $(1)"; false; \
	elif ! grep -q 'STATUS FAIL' $$log; then \
	  tail -20 $$log; echo "FAIL: the status unit bench stopped on the plant $(1) without a verdict"; false; \
	else grep -m 3 'STATUS FAIL' $$log; echo "The status unit bench rejects the plant $(1)."; fi
endef

# The bench must fail on copies of status.sv that clear the count on a
# read-back lost in the full queue, that let the clear win over the drops of
# its cycle, that let the count wrap, and that leave drops at the status FIFO
# uncounted.
.PHONY: eco-status-unit-bad
eco-status-unit-bad: $(ECO_SOURCE)/applied
	$(call status_unit_bad,lost_read_clears,s/assign overflow_clear = .*;/assign overflow_clear = overflow_read;/)
	$(call status_unit_bad,clear_over_drop,s/assign dropped_total = .*;/assign dropped_total = overflow_clear ? 0 : overflow + drop + lost;/)
	$(call status_unit_bad,count_wraps,s/dropped_total\[16\] ? 16.hFFFF : dropped_total\[15:0\]/dropped_total[15:0]/)
	$(call status_unit_bad,fifo_drop_uncounted,s/assign drop = pop .*;/assign drop = 0;/)
