# Own checks of the block, beside the sign-off run

CHECK_DIR ?= build/checks$(OUTLINE_SUFFIX)
SELFTEST_DIR := $(CHECK_DIR)/selftest
FLOORPLAN_DEF ?= $(BUILD_DIR)/floorplan/floorplan.def
FINAL_DEF ?= $(BUILD_DIR)/final/final.def
SCAN_NETLIST := $(BUILD_DIR)/views/$(CELL).v
SRAM_MODEL := tb/models/$(SRAM_MACRO).sv
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v

.PHONY: check-cells check-cells-final check-reset-x check-reset-x-netlist check-scan
.PHONY: selftest-checks selftest-cells selftest-reset-x selftest-scan selftest-scan-trace

# SLVT share and utilization
# The SLVT limit is the specification's. Each outline gives its own starting utilization of
# cells and SRAMs over the core (flow/outlines.mk), measured on release 1.3's netlist, and the
# floorplan may lie up to one point away from it, so an unplanned growth of the netlist still
# fails the check.
MAX_SLVT_PCT := 28
UTILIZATION_TOLERANCE := 1.0
CELL_CHECK := python3 scripts/check_cells.py --max-slvt-pct $(MAX_SLVT_PCT) \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef

check-cells: $(FLOORPLAN_DEF) $(PLACED_DEF)
	mkdir -p $(CHECK_DIR)/cells
	$(CELL_CHECK) $(FLOORPLAN_DEF) --utilization-pct $(START_UTILIZATION_PCT) \
	  --utilization-tolerance $(UTILIZATION_TOLERANCE) | tee $(CHECK_DIR)/cells/floorplan.txt
	$(CELL_CHECK) $(PLACED_DEF) | tee $(CHECK_DIR)/cells/place.txt

check-cells-final: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)/cells
	$(CELL_CHECK) $(FINAL_DEF) | tee $(CHECK_DIR)/cells/final.txt

# Control outputs after reset with unknown data inputs, four-state, in the bench of the outline's cell
check-reset-x:
	mkdir -p $(CHECK_DIR)/reset_x
	$(call sim_run,$(RESET_X_TB),$(RTL_FILES) $(TB_MODELS) tb/$(RESET_X_TB).sv) 2>&1 | tee $(CHECK_DIR)/reset_x/rtl.log
	grep -q '^RESET X PASS' $(CHECK_DIR)/reset_x/rtl.log

check-reset-x-netlist: $(PLACED_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)/reset_x
	$(call sim_run,$(RESET_X_TB),$(PLACED_NETLIST) $(CELL_MODELS) $(SRAM_MODEL) tb/$(RESET_X_TB).sv) 2>&1 \
	  | tee $(CHECK_DIR)/reset_x/netlist.log
	grep -q '^RESET X PASS' $(CHECK_DIR)/reset_x/netlist.log

# Scan shift through every chain of the views' netlist in the order of their scan description,
# and scan_out held at 0 out of shift
$(eval $(call stamp,$(STAMPS)/cell_models,scripts/cell_models.py,PLATFORM_DIR,))

$(CELL_MODELS) $(STAMPS)/cell_models.done &: $(STAMPS)/cell_models
	python3 scripts/cell_models.py --platform-dir $(PLATFORM_DIR) --out $(CELL_MODELS)
	$(stamp_done)

SCAN_FLUSH = python3 scripts/scan_flush.py --top $(CELL) --models $(CELL_MODELS) --models $(SRAM_MODEL) --threads $(THREADS)

check-scan: $(CELL_MODELS) $(SCAN_DEF)
	$(SCAN_FLUSH) --scandef $(SCAN_DEF) --netlist $(SCAN_NETLIST) --out-dir $(CHECK_DIR)/scan

# Each check on a damaged copy of its input
# $(call expect_failure,NAME,COMMAND,MESSAGE): the check must fail, and for its own reason
expect_failure = if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
    echo "$(1): the check passed a damaged input"; exit 1; \
  elif grep -q '$(3)' $(SELFTEST_DIR)/$(1).log; then \
    echo "$(1): failed as expected"; \
  else \
    echo "$(1): failed without '$(3)', see $(SELFTEST_DIR)/$(1).log"; exit 1; \
  fi

comma := ,

# $(call damaged,ORIGINAL,COPY): stops when the damage left the copy unchanged
damaged = if cmp -s $(1) $(2); then echo "$(2) is not damaged"; exit 1; fi

selftest-checks: selftest-cells selftest-reset-x selftest-scan selftest-close-buf

selftest-cells: $(FLOORPLAN_DEF) $(PLACED_DEF)
	mkdir -p $(SELFTEST_DIR)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /g' $(PLACED_DEF) > $(SELFTEST_DIR)/all_slvt.def
	$(call damaged,$(PLACED_DEF),$(SELFTEST_DIR)/all_slvt.def)
	$(call expect_failure,cells_slvt,$(CELL_CHECK) $(SELFTEST_DIR)/all_slvt.def,SLVT share [0-9.]*% is over)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/^\( *- \)\([^ ]*\)\(.*\)$$/&\n\1\2_copy\3/' $(FLOORPLAN_DEF) \
	  > $(SELFTEST_DIR)/doubled.def
	$(call damaged,$(FLOORPLAN_DEF),$(SELFTEST_DIR)/doubled.def)
	$(call expect_failure,cells_utilization,$(CELL_CHECK) $(SELFTEST_DIR)/doubled.def \
	  --utilization-pct $(START_UTILIZATION_PCT) --utilization-tolerance $(UTILIZATION_TOLERANCE),points from)

# The result queue without its reset leaves res_valid unknown
selftest-reset-x:
	mkdir -p $(SELFTEST_DIR)
	sed "s/if (!rst_n) begin/if (1'b0) begin/" rtl/mxu_result_out.sv > $(SELFTEST_DIR)/mxu_result_out.sv
	$(call damaged,rtl/mxu_result_out.sv,$(SELFTEST_DIR)/mxu_result_out.sv)
	$(call expect_failure,reset_x,$(call sim_run,$(RESET_X_TB),$(filter-out rtl/mxu_result_out.sv,$(RTL_FILES)) \
	  $(SELFTEST_DIR)/mxu_result_out.sv $(TB_MODELS) tb/$(RESET_X_TB).sv),RESET X FAIL)

# The flush on one flop taken off its chain by its scan enable, on chain 0 listed backwards and
# on two neighbours of chain 0 swapped in the description
selftest-scan: $(CELL_MODELS) $(SCAN_DEF) selftest-scan-trace
	mkdir -p $(SELFTEST_DIR)
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SCAN_NETLIST) > $(SELFTEST_DIR)/scan_enable_cut.v
	$(call damaged,$(SCAN_NETLIST),$(SELFTEST_DIR)/scan_enable_cut.v)
	$(call expect_failure,scan_enable,$(SCAN_FLUSH) --scandef $(SCAN_DEF) \
	  --netlist $(SELFTEST_DIR)/scan_enable_cut.v --out-dir $(SELFTEST_DIR)/scan_enable,is [01] after [0-9]* edges)
	awk '/^- /{flush(); reverse = ($$2 == "scan_0")} \
	  reverse && /^    [^ ]/{held[count++] = $$0; next} {flush(); print} END{flush()} \
	  function flush() {while (count > 0) print held[--count]}' $(SCAN_DEF) > $(SELFTEST_DIR)/scan_reversed.scandef
	$(call damaged,$(SCAN_DEF),$(SELFTEST_DIR)/scan_reversed.scandef)
	$(call expect_failure,scan_order,$(SCAN_FLUSH) --scandef $(SELFTEST_DIR)/scan_reversed.scandef \
	  --netlist $(SCAN_NETLIST) --out-dir $(SELFTEST_DIR)/scan_order,holds [01] after [0-9]* edges$(comma) expected)
	awk '/^- /{chain = $$2; position = 0} chain == "scan_0" && /^    [^ ]/ && ++position == 10 {held = $$0; next} \
	  {print} position == 11 && held != "" {print held; held = ""}' $(SCAN_DEF) > $(SELFTEST_DIR)/scan_swapped.scandef
	$(call damaged,$(SCAN_DEF),$(SELFTEST_DIR)/scan_swapped.scandef)
	$(call expect_failure,scan_swap,$(SCAN_FLUSH) --scandef $(SELFTEST_DIR)/scan_swapped.scandef \
	  --netlist $(SCAN_NETLIST) --out-dir $(SELFTEST_DIR)/scan_swap,holds [01] after [0-9]* edges$(comma) expected)

# The trace on a flop whose QN drives nothing, a second driver on the net behind the scan_in[0]
# buffer, chain 0 closed into a loop at its scan_out gate, and scan_out[0] cut from its driver
selftest-scan-trace: $(SCAN_DEF)
	mkdir -p $(SELFTEST_DIR)
	sed '0,/\.QN([^)]*)/s//.QN()/' $(SCAN_NETLIST) > $(SELFTEST_DIR)/scan_qn_open.v
	$(call damaged,$(SCAN_NETLIST),$(SELFTEST_DIR)/scan_qn_open.v)
	$(call expect_failure,scan_trace_qn_open,$(SCAN_TRACE) --netlist $(SELFTEST_DIR)/scan_qn_open.v \
	  --out $(SELFTEST_DIR)/scan_qn_open.scandef,whose QN reaches no scan input)
	sed '0,/\.QN([^)]*)/s//.QN(scan_in_0_inner)/' $(SCAN_NETLIST) > $(SELFTEST_DIR)/scan_two_drivers.v
	$(call damaged,$(SCAN_NETLIST),$(SELFTEST_DIR)/scan_two_drivers.v)
	$(call expect_failure,scan_trace_two_drivers,$(SCAN_TRACE) --netlist $(SELFTEST_DIR)/scan_two_drivers.v \
	  --out $(SELFTEST_DIR)/scan_two_drivers.scandef,net scan_in_0_inner has 2 drivers)
	end=$$(sed -n 's/.*scan_out_0_gate (\.A(\([^)]*\)).*/\1/p' $(SCAN_NETLIST)); \
	  sed "s/\.\(A\|SI\)(scan_in_0_inner)/.\1($$end)/" $(SCAN_NETLIST) > $(SELFTEST_DIR)/scan_loop.v
	$(call damaged,$(SCAN_NETLIST),$(SELFTEST_DIR)/scan_loop.v)
	$(call expect_failure,scan_trace_loop,$(SCAN_TRACE) --netlist $(SELFTEST_DIR)/scan_loop.v \
	  --out $(SELFTEST_DIR)/scan_loop.scandef,scan flops form a loop)
	sed 's/\.Y(scan_out\[0\])/.Y(scan_out_0_open)/' $(SCAN_NETLIST) > $(SELFTEST_DIR)/scan_open_end.v
	$(call damaged,$(SCAN_NETLIST),$(SELFTEST_DIR)/scan_open_end.v)
	$(call expect_failure,scan_trace_open_end,$(SCAN_TRACE) --netlist $(SELFTEST_DIR)/scan_open_end.v \
	  --out $(SELFTEST_DIR)/scan_open_end.scandef,scan_out\[0\] ends no chain)

# Hand-off views against each other, the pin order and the frozen outline
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Each outline hands off the constraints of the grades that it is signed off at (VIEW_SDCS).
VIEW_CHECK_SDCS := $(VIEW_SDCS)
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py --block $(CELL) --die $(DIE_WIDTH) $(DIE_HEIGHT) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --corners $(VIEW_CORNERS) --modes $(VIEW_CHECK_SDCS)
VIEWS_SELFTEST_DIR := $(SELFTEST_DIR)/views

.PHONY: check-views selftest-views

selftest-checks: selftest-views

check-views: $(BUILD_DIR)/views/manifest.csv selftest-views
	mkdir -p $(CHECK_DIR)
	$(VIEWS_CHECK) --views-dir $(BUILD_DIR)/views | tee $(CHECK_DIR)/views.txt

# $(call damaged_views,FOLDER,FILE): FOLDER holds links to the views with a writable FILE and a
# fresh manifest, so that the check meets only the damage done to FILE
damaged_views = rm -rf $(1) && mkdir -p $(1) && \
  for file in $(notdir $(HANDOFF_FILES)); do ln -s $(abspath $(BUILD_DIR)/views)/$$file $(1)/$$file; done && \
  rm $(1)/$(2) && cp $(BUILD_DIR)/views/$(2) $(1)/$(2)

# One south pin moved by ten M5 tracks in the LEF, one pin dropped from the TT Liberty, the GDS
# missing, and two scan chains stopping on one scan_out port
selftest-views: $(BUILD_DIR)/views/manifest.csv
	mkdir -p $(SELFTEST_DIR)
	$(call damaged_views,$(VIEWS_SELFTEST_DIR)/moved_pin,$(CELL).lef)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("PIN pt_out[0]\n"); end = text.index("END pt_out[0]", start); \
	  pin = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)", lambda m: "RECT  %.3f %s %.3f" % (float(m.group(1)) + 0.48, m.group(2), float(m.group(3)) + 0.48), text[start:end]); \
	  open(sys.argv[1], "w").write(text[:start] + pin + text[end:])' $(VIEWS_SELFTEST_DIR)/moved_pin/$(CELL).lef
	$(call damaged,$(BUILD_DIR)/views/$(CELL).lef,$(VIEWS_SELFTEST_DIR)/moved_pin/$(CELL).lef)
	python3 scripts/views_manifest.py --run selftest --commit none --out $(VIEWS_SELFTEST_DIR)/moved_pin/manifest.csv \
	  $(addprefix $(VIEWS_SELFTEST_DIR)/moved_pin/,$(notdir $(HANDOFF_FILES))) > /dev/null
	$(call expect_failure,views_moved_pin,$(VIEWS_CHECK) --views-dir $(VIEWS_SELFTEST_DIR)/moved_pin,^FAIL .* north and south pin pairs at matched x and layer in the LEF: pt_in\[0\])
	$(call damaged_views,$(VIEWS_SELFTEST_DIR)/dropped_pin,$(CELL)_tt.lib)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  start = text.index("    pin(\"res_valid\") {"); depth = 0; end = start; \
	  end = next(i for i in range(start, len(text)) if text[i] in "{}" and (depth := depth + (1 if text[i] == "{" else -1)) == 0) + 1; \
	  open(sys.argv[1], "w").write(text[:start] + text[end:])' $(VIEWS_SELFTEST_DIR)/dropped_pin/$(CELL)_tt.lib
	$(call damaged,$(BUILD_DIR)/views/$(CELL)_tt.lib,$(VIEWS_SELFTEST_DIR)/dropped_pin/$(CELL)_tt.lib)
	python3 scripts/views_manifest.py --run selftest --commit none --out $(VIEWS_SELFTEST_DIR)/dropped_pin/manifest.csv \
	  $(addprefix $(VIEWS_SELFTEST_DIR)/dropped_pin/,$(notdir $(HANDOFF_FILES))) > /dev/null
	$(call expect_failure,views_dropped_pin,$(VIEWS_CHECK) --views-dir $(VIEWS_SELFTEST_DIR)/dropped_pin,^FAIL ports of the TT Liberty match the netlist: 1 missing (res_valid))
	$(call damaged_views,$(VIEWS_SELFTEST_DIR)/missing_gds,$(CELL).gds)
	rm $(VIEWS_SELFTEST_DIR)/missing_gds/$(CELL).gds
	python3 scripts/views_manifest.py --run selftest --commit none --out $(VIEWS_SELFTEST_DIR)/missing_gds/manifest.csv \
	  $(addprefix $(VIEWS_SELFTEST_DIR)/missing_gds/,$(filter-out $(CELL).gds,$(notdir $(HANDOFF_FILES)))) > /dev/null
	$(call expect_failure,views_missing_gds,$(VIEWS_CHECK) --views-dir $(VIEWS_SELFTEST_DIR)/missing_gds,^FAIL [0-9]* view files present: .*$(CELL).gds)
	$(call damaged_views,$(VIEWS_SELFTEST_DIR)/scan_port,$(CELL).scandef)
	sed -i 's/STOP PIN scan_out\[3\] ;/STOP PIN scan_out[2] ;/' $(VIEWS_SELFTEST_DIR)/scan_port/$(CELL).scandef
	$(call damaged,$(SCAN_DEF),$(VIEWS_SELFTEST_DIR)/scan_port/$(CELL).scandef)
	python3 scripts/views_manifest.py --run selftest --commit none --out $(VIEWS_SELFTEST_DIR)/scan_port/manifest.csv \
	  $(addprefix $(VIEWS_SELFTEST_DIR)/scan_port/,$(notdir $(HANDOFF_FILES))) > /dev/null
	$(call expect_failure,views_scan_port,$(VIEWS_CHECK) --views-dir $(VIEWS_SELFTEST_DIR)/scan_port,^FAIL .* scan chains of the ScanDEF .*: scan_out\[2\] 2 times)

# Register pins behind each input port
# A port of an arrayable macro should meet one register, or a few next to its pin, so that the
# block's Liberty model of the port path stays close to extraction. A valid or ready port meets
# its own capture gate and control flops, and a hop field its decode, which stay within 8. The
# clocks and scan_en are left out, since they drive trees by design.
MAX_PORT_PINS := 8
PORT_FANOUT = MAX_PINS=$(MAX_PORT_PINS) openroad -no_init -no_splash -exit scripts/port_fanout.tcl

.PHONY: check-port-fanout selftest-port-fanout check-assertions

check-port-fanout: $(NETLIST)
	mkdir -p $(CHECK_DIR)/port_fanout
	NETLIST=$(NETLIST) $(PORT_FANOUT) > $(CHECK_DIR)/port_fanout/report.log 2>&1 \
	  || { grep -v '^\[' $(CHECK_DIR)/port_fanout/report.log; exit 1; }
	grep -v '^\[' $(CHECK_DIR)/port_fanout/report.log
	tail -n 1 $(CHECK_DIR)/port_fanout/report.log | grep -qx 'PORT FANOUT PASS'

# The clock-gate test enables moved onto a functional port
selftest-port-fanout: $(NETLIST)
	mkdir -p $(SELFTEST_DIR)
	sed 's/\.SE(scan_en)/.SE(chain_in_valid)/' $(NETLIST) > $(SELFTEST_DIR)/test_enable_moved.v
	$(call damaged,$(NETLIST),$(SELFTEST_DIR)/test_enable_moved.v)
	$(call expect_failure,port_fanout,NETLIST=$(SELFTEST_DIR)/test_enable_moved.v $(PORT_FANOUT),FAIL input chain_in_valid)

# Each RTL assertion on a copy of rtl/ in which its hazard is forced, and none on rtl/ itself
ASSERTION_DIR := $(CHECK_DIR)/assertions
ASSERTION_TEST := +test=workload
ASSERTION_BENCH := $(CELL)_tb
SRAM_WRAPPER := mxu_sram_$(patsubst fakeram7_%,%,$(SRAM_MACRO)).sv

# $(call assertion_copy,NAME,FILE,SED): rtl/ copied to the named folder, one file edited
assertion_copy = rm -rf $(ASSERTION_DIR)/$(1) && mkdir -p $(ASSERTION_DIR)/$(1) && cp rtl/*.sv $(ASSERTION_DIR)/$(1)/ && \
  sed -i '$(3)' $(ASSERTION_DIR)/$(1)/$(2) && $(call damaged,rtl/$(2),$(ASSERTION_DIR)/$(1)/$(2))

# $(call assertion_bench,NAME): the bench on that copy
assertion_bench = $(call sim_run,$(ASSERTION_BENCH),$(patsubst rtl/%,$(ASSERTION_DIR)/$(1)/%,$(filter rtl/%,$(RTL_FILES))) \
  $(TB_MODELS) tb/$(ASSERTION_BENCH).sv $(ASSERTION_TEST))

check-assertions:
	mkdir -p $(SELFTEST_DIR)
	rm -rf $(ASSERTION_DIR)/intact && mkdir -p $(ASSERTION_DIR)/intact && cp rtl/*.sv $(ASSERTION_DIR)/intact/
	$(call assertion_bench,intact) > $(ASSERTION_DIR)/intact.log 2>&1 || { tail -n 20 $(ASSERTION_DIR)/intact.log; exit 1; }
	tail -n 1 $(ASSERTION_DIR)/intact.log | grep -qx 'BENCH PASS'
	$(call assertion_copy,act_buf,mxu_act_buf.sv,s/assign sram_read = {3{rd_valid}} & rd_buf;/assign sram_read = ({3{rd_valid}} \& rd_buf) | sram_write;/)
	$(call expect_failure,assert_act_buf,$(call assertion_bench,act_buf),activation buffer written and read in one cycle)
	$(call assertion_copy,weight_buf,mxu_weight_buf.sv,s/assign macro_read\[index\] = /&macro_write[index] | /)
	$(call expect_failure,assert_weight_buf,$(call assertion_bench,weight_buf),weight macro written and read in one cycle)
	$(call assertion_copy,result_out,mxu_result_out.sv,s/assign available = push_valid | queue_filled;/assign available = 1'"'"'b0;/)
	$(call expect_failure,assert_result_out,$(call assertion_bench,result_out),result pushed into a full queue)
	$(call assertion_copy,recip,mxu_recip.sv,/else if (pack)/{n;s/busy <= 1.b0;/busy <= busy;/})
	$(call expect_failure,assert_recip,$(call assertion_bench,recip),divider busy out of step with its division)
	$(call assertion_copy,sram_gate,$(SRAM_WRAPPER),s/\.enable      (ce)$(comma)/.enable      (1'"'"'b1)$(comma)/)
	$(call expect_failure,assert_sram_gate,$(call assertion_bench,sram_gate),SRAM clock edge differs from its access)

# The close_buf mutant of the input unit
# Three steps show that inverting the load condition of close_buf changes no port: while
# close_valid is high the inverted register holds the same buffer (k-induction), the buffer unit
# and the scheduler ignore close_buf while close_valid is low (equivalence), and these two are
# its only loads in the block.
CLOSE_BUF_DIR := $(CHECK_DIR)/close_buf
BLACKBOXED := $(foreach file,$(filter-out rtl/$(BLOCK).sv,$(RTL_FILES)),--blackboxed-module $(basename $(notdir $(file))))

# $(call close_buf_shadow,SBY,PREFIX): both tasks, each with its status. Release run r10's damaged
# copy failed its proof as expected and the prover then waited on nothing for an hour, so each
# call has 20 minutes. A call that runs out fails; the self-test accepts that failure only where
# the log holds the prover's failed verdict.
close_buf_shadow = { timeout 1200 sby -f $(1) --prefix $(2) && test "$$(cat $(2)_prove/status $(2)_cover/status | grep -c '^PASS')" -eq 2; }

# $(call close_buf_loads,SCRIPT,LOG)
close_buf_loads = yosys -q -l $(2) -s $(1)

# $(call close_buf_nets,FILES,LOG): three instances on close_buf, each through its own close_buf port
close_buf_nets = yosys -q -l $(2) -p "read_slang -D SYNTHESIS --top $(BLOCK) $(BLACKBOXED) $(TB_MODELS) $(1); \
  hierarchy -top $(BLOCK); \
  select -assert-count 3 $(BLOCK)/w:close_buf %x:+[close_buf] $(BLOCK)/c:* %i; \
  select -assert-none $(BLOCK)/w:close_buf %x:-[close_buf] $(BLOCK)/c:* %i"

.PHONY: prove-close-buf selftest-close-buf

prove-close-buf:
	mkdir -p $(CLOSE_BUF_DIR)
	$(call close_buf_shadow,tb/formal/close_buf_shadow.sby,$(CLOSE_BUF_DIR)/shadow) > $(CLOSE_BUF_DIR)/shadow.log 2>&1 \
	  || { grep 'summary\|DONE\|ERROR' $(CLOSE_BUF_DIR)/shadow.log; exit 1; }
	$(call close_buf_loads,tb/formal/close_buf_loads.ys,$(CLOSE_BUF_DIR)/loads.log) > /dev/null 2>&1 \
	  || { grep -A8 'EQUIV_STATUS\|ERROR' $(CLOSE_BUF_DIR)/loads.log; exit 1; }
	$(call close_buf_nets,$(RTL_FILES),$(CLOSE_BUF_DIR)/nets.log)
	@echo "CLOSE_BUF PASS"

# Every beat after a first last beat made a last beat, the scheduler's r_buf loaded at every edge,
# and close_buf taken into the buffer unit as its r_buf
selftest-close-buf:
	mkdir -p $(SELFTEST_DIR)/close_buf
	sed '/if (last_next) begin/,/end else begin/s/last_next <= 1.b0;/last_next <= 1'"'"'b1;/' \
	  rtl/mxu_act_in.sv > $(SELFTEST_DIR)/close_buf/mxu_act_in.sv
	$(call damaged,rtl/mxu_act_in.sv,$(SELFTEST_DIR)/close_buf/mxu_act_in.sv)
	sed 's#rtl/mxu_act_in.sv#$(SELFTEST_DIR)/close_buf/mxu_act_in.sv#' tb/formal/close_buf_shadow.sby \
	  > $(SELFTEST_DIR)/close_buf/shadow.sby
	$(call expect_failure,close_buf_shadow,$(call close_buf_shadow,$(SELFTEST_DIR)/close_buf/shadow.sby,$(SELFTEST_DIR)/close_buf/shadow),DONE .FAIL)
	sed "s/if (close_valid) begin/if (1'b1) begin/" rtl/mxu_ctrl.sv > $(SELFTEST_DIR)/close_buf/mxu_ctrl.sv
	$(call damaged,rtl/mxu_ctrl.sv,$(SELFTEST_DIR)/close_buf/mxu_ctrl.sv)
	sed 's#rtl/mxu_ctrl.sv#$(SELFTEST_DIR)/close_buf/mxu_ctrl.sv#g' tb/formal/close_buf_loads.ys \
	  > $(SELFTEST_DIR)/close_buf/loads.ys
	$(call expect_failure,close_buf_loads,$(call close_buf_loads,$(SELFTEST_DIR)/close_buf/loads.ys,$(SELFTEST_DIR)/close_buf/loads.yosys.log),unproven .equiv)
	sed 's/\.r_buf        (recip_buf),/.r_buf        (close_buf),/' rtl/$(BLOCK).sv > $(SELFTEST_DIR)/close_buf/$(BLOCK).sv
	$(call damaged,rtl/$(BLOCK).sv,$(SELFTEST_DIR)/close_buf/$(BLOCK).sv)
	$(call expect_failure,close_buf_nets,$(call close_buf_nets,$(filter-out rtl/$(BLOCK).sv,$(RTL_FILES)) \
	  $(SELFTEST_DIR)/close_buf/$(BLOCK).sv,$(SELFTEST_DIR)/close_buf/nets.log),Assertion failed)

# Power breakdown on a copy of the power table with one flop's line cut short, and on one in
# which a flop draws 0.05 mW more than the run's report counts. It reads a finished sign-off run,
# so it stays out of selftest-checks, which make signoff runs beside the sign-off command while
# that command empties its folder. The breakdown runs it first instead.
POWER_SELFTEST_DIR := $(SELFTEST_DIR)/power_$(notdir $(POWER_SIGNOFF_DIR))
POWER_TABLE := $(POWER_SIGNOFF_DIR)/power/instances.tsv

.PHONY: selftest-power-breakdown

selftest-power-breakdown: $(BUILD_DIR)/final/delay_cells.txt
	mkdir -p $(POWER_SELFTEST_DIR)
	awk 'BEGIN { FS = OFS = "\t" } !done && $$2 ~ /^SDFH/ { $$0 = $$1 OFS $$2 OFS $$3; done = 1 } { print }' \
	  $(POWER_TABLE) > $(POWER_SELFTEST_DIR)/cut_line.tsv
	$(call damaged,$(POWER_TABLE),$(POWER_SELFTEST_DIR)/cut_line.tsv)
	$(call expect_failure,power_cut_line,$(POWER_BREAKDOWN) --instances $(POWER_SELFTEST_DIR)/cut_line.tsv \
	  --report $(POWER_SIGNOFF_DIR)/report.json --out $(POWER_SELFTEST_DIR)/cut_line,^POWER BREAKDOWN FAIL: unparsed line)
	awk 'BEGIN { FS = OFS = "\t"; CONVFMT = OFMT = "%.17g" } !done && $$2 ~ /^SDFH/ { $$3 += 5e-5; $$6 += 5e-5; done = 1 } { print }' \
	  $(POWER_TABLE) > $(POWER_SELFTEST_DIR)/raised_flop.tsv
	$(call damaged,$(POWER_TABLE),$(POWER_SELFTEST_DIR)/raised_flop.tsv)
	$(call expect_failure,power_raised_flop,$(POWER_BREAKDOWN) --instances $(POWER_SELFTEST_DIR)/raised_flop.tsv \
	  --report $(POWER_SIGNOFF_DIR)/report.json --out $(POWER_SELFTEST_DIR)/raised_flop,^POWER BREAKDOWN FAIL: internal power of the table [0-9.]* mW$(comma) internal_power_mw)

# Release 1.2 and the current RTL in lockstep
# The release's RTL is taken from git with every module renamed, and both run on one random
# stimulus with every output compared in every cycle. LOCKSTEP_ROOT takes the RTL from another
# checkout, as listed in its own design description. +held_data=count only counts where the
# current RTL changes res_data between results, which release 1.2 does at some core resets.
LOCKSTEP_DIR := $(CHECK_DIR)/lockstep
LOCKSTEP_RELEASE := c465c83
LOCKSTEP_SUFFIX := _release_1_2
LOCKSTEP_SEEDS ?= 1 2
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_HELD_DATA ?= check
LOCKSTEP_ROOT ?= .
LOCKSTEP_FILES = $(addprefix $(LOCKSTEP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(LOCKSTEP_ROOT)/$(DESIGN_JSON)))
LOCKSTEP_REFERENCE = $$(cat $(LOCKSTEP_DIR)/reference/files.txt)

# $(call lockstep_bench,FILES,SEED,CYCLES,HELD_DATA)
lockstep_bench = $(call sim_run,lockstep_tb,$(1) $(TB_MODELS) $(LOCKSTEP_REFERENCE) tests/lockstep/lockstep_tb.sv \
  +seed=$(2) +cycles=$(3) +held_data=$(4))

.PHONY: lockstep-reference check-lockstep selftest-lockstep

lockstep-reference:
	mkdir -p $(LOCKSTEP_DIR)
	python3 tests/lockstep/reference.py --commit $(LOCKSTEP_RELEASE) --design $(DESIGN_JSON) \
	  --suffix $(LOCKSTEP_SUFFIX) --out $(LOCKSTEP_DIR)/reference

check-lockstep: lockstep-reference
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed_$$seed.log; \
	  $(call lockstep_bench,$(LOCKSTEP_FILES),$$seed,$(LOCKSTEP_CYCLES),$(LOCKSTEP_HELD_DATA)) > $$log 2>&1 || true; \
	  if tail -n 1 $$log | grep -q '^LOCKSTEP PASS'; then sed -n '/^cycles /,$$p' $$log; \
	  else tail -n 30 $$log; grep -q '^LOCKSTEP FAIL' $$log || echo "LOCKSTEP FAIL: seed $$seed ended without a verdict"; exit 1; fi; \
	done

# act_ready one cycle late, res_valid formed without the result port's own reset (the port reset
# alone, one edge ahead), the quantizer rounding ties up instead of to even, and the AXI response
# valids gated with the regional AXI reset copy alone (one axi_clk edge late in an AXI reset)
LOCKSTEP_SELFTEST_DIR := $(SELFTEST_DIR)/lockstep
LOCKSTEP_SELFTEST_CYCLES := 200000

# $(call lockstep_copy,NAME,FILE,SED): the design's RTL copied, one file edited
lockstep_copy = rm -rf $(LOCKSTEP_SELFTEST_DIR)/$(1) && mkdir -p $(LOCKSTEP_SELFTEST_DIR)/$(1) && \
  cp $(RTL_FILES) $(LOCKSTEP_SELFTEST_DIR)/$(1)/ && sed -i '$(3)' $(LOCKSTEP_SELFTEST_DIR)/$(1)/$(2) && \
  $(call damaged,rtl/$(2),$(LOCKSTEP_SELFTEST_DIR)/$(1)/$(2))

lockstep_copy_bench = $(call lockstep_bench,$(patsubst rtl/%,$(LOCKSTEP_SELFTEST_DIR)/$(1)/%,$(RTL_FILES)),1,$(LOCKSTEP_SELFTEST_CYCLES),count)

selftest-checks: selftest-lockstep

selftest-lockstep: lockstep-reference
	mkdir -p $(SELFTEST_DIR)
	$(call lockstep_copy,act_ready_late,mxu_act_in.sv,s/^  assign act_ready = \(.*\);$$/  logic act_ready_early;\n  assign act_ready_early = \1;\n  always_ff @(posedge clk) act_ready <= act_ready_early;/)
	$(call expect_failure,lockstep_act_ready_late,$(call lockstep_copy_bench,act_ready_late),^LOCKSTEP FAIL: act_ready differs)
	$(call lockstep_copy,res_valid_reset,mxu_result_out.sv,s/^    res_valid_port <= port_rst_next_n & presented_next;$$/    res_valid_port <= port_rst_next_n \& (fill_presented | move | (presented_valid \& ~take));/)
	$(call expect_failure,lockstep_res_valid_reset,$(call lockstep_copy_bench,res_valid_reset),^LOCKSTEP FAIL: res_valid differs)
	$(call lockstep_copy,quant_ties_up,mxu_quant.sv,s/round_bit \&\& (sticky_bit || integer_part\[0\])/round_bit/)
	$(call expect_failure,lockstep_quant_ties_up,$(call lockstep_copy_bench,quant_ties_up),^LOCKSTEP FAIL: res_data differs)
	$(call lockstep_copy,axi_valid_late,mxu_axi_regs.sv,s/ & reset_n & reset_pin_n;$$/ \& reset_n;/)
	$(call expect_failure,lockstep_axi_valid_late,$(call lockstep_copy_bench,axi_valid_late),^LOCKSTEP FAIL: axi_[br]valid is not low in an AXI reset)

# The long-token derivative and release 1.3 in lockstep
# Release 1.3's RTL (that of release 1.4's release commit) is taken from git with every module
# renamed, and both run on one random stimulus with every output compared in every cycle. The
# traffic keeps to what the derivative must do as release 1.3 does: tokens of 256 to 1,024
# elements, chain addresses with bits 9 and 8 at 0, and no TOKEN_LEN write that only the
# derivative accepts. LOCKSTEP_ROOT takes the derivative's RTL from another checkout here too.
LOCKSTEP_LONG_DIR := $(CHECK_DIR)/lockstep_long
LOCKSTEP_LONG_RELEASE := 277a5ee
LOCKSTEP_LONG_RELEASE_DESIGN := designs/oise_mxu.json
LOCKSTEP_LONG_SUFFIX := _release_1_3
LOCKSTEP_LONG_DESIGN := designs/oise_mxu_long.json
LOCKSTEP_LONG_SEEDS ?= 1 2 3 4
LOCKSTEP_LONG_CYCLES ?= 1000000

# $(call listed_files,DESIGN): the files that a design description lists
listed_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LOCKSTEP_LONG_RTL = $(call listed_files,$(LOCKSTEP_LONG_DESIGN))
LOCKSTEP_LONG_FILES = $(addprefix $(LOCKSTEP_ROOT)/,$(call listed_files,$(LOCKSTEP_ROOT)/$(LOCKSTEP_LONG_DESIGN)))
LOCKSTEP_LONG_REFERENCE = $$(cat $(LOCKSTEP_LONG_DIR)/reference/files.txt)

# $(call lockstep_long_bench,FILES,SEED,CYCLES)
lockstep_long_bench = $(call sim_run,lockstep_long_tb,$(1) $(TB_MODELS) $(LOCKSTEP_LONG_REFERENCE) \
  tests/lockstep/lockstep_long_tb.sv +seed=$(2) +cycles=$(3))

.PHONY: lockstep-long-reference check-lockstep-long selftest-lockstep-long

lockstep-long-reference:
	mkdir -p $(LOCKSTEP_LONG_DIR)
	python3 tests/lockstep/reference.py --commit $(LOCKSTEP_LONG_RELEASE) --design $(LOCKSTEP_LONG_RELEASE_DESIGN) \
	  --suffix $(LOCKSTEP_LONG_SUFFIX) --out $(LOCKSTEP_LONG_DIR)/reference

check-lockstep-long: lockstep-long-reference
	for seed in $(LOCKSTEP_LONG_SEEDS); do \
	  log=$(LOCKSTEP_LONG_DIR)/seed_$$seed.log; \
	  $(call lockstep_long_bench,$(LOCKSTEP_LONG_FILES),$$seed,$(LOCKSTEP_LONG_CYCLES)) > $$log 2>&1 || true; \
	  if tail -n 1 $$log | grep -q '^LOCKSTEP PASS'; then sed -n '/^cycles /,$$p' $$log; \
	  else tail -n 30 $$log; grep -q '^LOCKSTEP FAIL' $$log || echo "LOCKSTEP FAIL: seed $$seed ended without a verdict"; exit 1; fi; \
	done

# Quantization latency with results held back, on the long-token block's bench. The block misses
# the requirement's 28 cycles in this case, so this check fails and stays out of CI and the
# release run (README, known limits).
HELD_LATENCY_DIR := $(CHECK_DIR)/held_latency

.PHONY: check-held-latency

check-held-latency:
	mkdir -p $(HELD_LATENCY_DIR)
	$(call sim_run,oise_mxu_long_tb,$(LOCKSTEP_LONG_RTL) $(TB_MODELS) tb/oise_mxu_long_tb.sv -D HELD_LATENCY_PROBE +test=held_latency) \
	  > $(HELD_LATENCY_DIR)/sim.log 2>&1 || true
	grep -E '^(token|calibration|FIGURE)' $(HELD_LATENCY_DIR)/sim.log || true
	tail -n 1 $(HELD_LATENCY_DIR)/sim.log | grep -qx 'BENCH PASS'

LOCKSTEP_LONG_SELFTEST_DIR := $(SELFTEST_DIR)/lockstep_long
LOCKSTEP_LONG_SELFTEST_CYCLES := 200000

# $(call lockstep_long_copy,NAME,FILE,SED): the derivative's RTL copied, one file edited
lockstep_long_copy = rm -rf $(LOCKSTEP_LONG_SELFTEST_DIR)/$(1) && mkdir -p $(LOCKSTEP_LONG_SELFTEST_DIR)/$(1) && \
  cp $(LOCKSTEP_LONG_RTL) $(LOCKSTEP_LONG_SELFTEST_DIR)/$(1)/ && sed -i '$(3)' $(LOCKSTEP_LONG_SELFTEST_DIR)/$(1)/$(2) && \
  $(call damaged,rtl/$(2),$(LOCKSTEP_LONG_SELFTEST_DIR)/$(1)/$(2))

lockstep_long_copy_bench = $(call lockstep_long_bench,$(patsubst rtl/%,$(LOCKSTEP_LONG_SELFTEST_DIR)/$(1)/%,$(LOCKSTEP_LONG_RTL)),1,$(LOCKSTEP_LONG_SELFTEST_CYCLES))

selftest-checks: selftest-lockstep-long

# act_ready one cycle late, weight words placed by bit 8 as their half, the top bits of
# chain_out_addr left uncopied, bits 7 and 5 of A0's read row swapped, TOKEN_LEN reset to the
# buffer depth, the TOKEN_LEN bound checked on the register's own bits of the merged value, and
# the AXI response valids gated with the regional AXI reset copy alone
selftest-lockstep-long: lockstep-long-reference
	mkdir -p $(SELFTEST_DIR)
	$(call lockstep_long_copy,act_ready_late,mxu_act_in.sv,s/^  assign act_ready = \(.*\);$$/  logic act_ready_early;\n  assign act_ready_early = \1;\n  always_ff @(posedge clk) act_ready <= act_ready_early;/)
	$(call expect_failure,lockstep_long_act_ready_late,$(call lockstep_long_copy_bench,act_ready_late),^LOCKSTEP FAIL: act_ready differs)
	$(call lockstep_long_copy,half_bit_8,mxu_weight_buf.sv,s/write_half <= wr_addr\[6\];/write_half <= wr_addr[8];/)
	$(call expect_failure,lockstep_long_half_bit_8,$(call lockstep_long_copy_bench,half_bit_8),^LOCKSTEP FAIL: res_data differs)
	$(call lockstep_long_copy,chain_addr_top,mxu_chain.sv,s/chain_out_addr <= chain_in_addr;/chain_out_addr[7:0] <= chain_in_addr[7:0];/)
	$(call expect_failure,lockstep_long_chain_addr_top,$(call lockstep_long_copy_bench,chain_addr_top),^LOCKSTEP FAIL: chain_out_addr\[9:8\] differs)
	$(call lockstep_long_copy,read_row_swap,mxu_act_buf.sv,s/(sram_write\[0\] ? wr_row : rd_row)/(sram_write[0] ? wr_row : {rd_row[5]$(comma) rd_row[6]$(comma) rd_row[7]$(comma) rd_row[4:0]})/)
	$(call expect_failure,lockstep_long_read_row_swap,$(call lockstep_long_copy_bench,read_row_swap),^LOCKSTEP FAIL: res_data differs)
	$(call lockstep_long_copy,length_reset,mxu_axi_regs.sv,s/\(TOKEN_BEATS_RESET = BEAT_BITS.\)(64);/\1(BUFFER_ROWS);/)
	$(call expect_failure,lockstep_long_length_reset,$(call lockstep_long_copy_bench,length_reset),^LOCKSTEP FAIL: axi_rdata differs)
	$(call lockstep_long_copy,length_bound,mxu_axi_regs.sv,s/(token_len_merged <= TOKEN_LEN_MAX)/(token_len_merged[LENGTH_BITS-1:0] <= TOKEN_LEN_MAX)/)
	$(call expect_failure,lockstep_long_length_bound,$(call lockstep_long_copy_bench,length_bound),^LOCKSTEP FAIL: axi_bresp differs)
	$(call lockstep_long_copy,axi_valid_late,mxu_axi_regs.sv,s/ & reset_n & reset_pin_n;$$/ \& reset_n;/)
	$(call expect_failure,lockstep_long_axi_valid_late,$(call lockstep_long_copy_bench,axi_valid_late),^LOCKSTEP FAIL: axi_[br]valid is not low in an AXI reset)
