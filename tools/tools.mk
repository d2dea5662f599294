# Tool commands of the flow

# Every tool runs on at most this many threads, whatever the machine has.
THREADS := 4

# synthesis
SYNTH := gatesyn tools/synth.tcl
SYNTH_WORDS = $(SYNTH_DIR) $(LANES) $(THREADS)

# place and route
PNR := laypnr -threads $(THREADS) -no_splash -exit

# simulation
SIM := poppy sim --threads $(THREADS)

# equivalence
EQUIV := eqcheck
EQUIV_REFERENCE := gatesyn ref --threads $(THREADS)
EQUIV_LIBS = $(wildcard $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(abspath $(MACRO_LIB))

# prove_equal(netlist, stages folder, work folder): the netlist against the RTL.
# The checker refuses inputs in its own folder and paths through links, so it runs in the real work
# folder with the inputs one level below. Both clocks are listed, so glitches and crossings are not judged.
define prove_equal
rm -rf $(3)
mkdir -p $(3)/in
$(EQUIV_REFERENCE) --top acb $(addprefix --lib ,$(EQUIV_LIBS)) -G LANES=$(LANES) \
  --findings $(3)/in/reference.findings -o $(3)/in/reference.v $(RTL_FILES)
cp $(1) $(3)/in/netlist.v
cp -r $(2) $(3)/in/stages
printf '%s\n' "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: 'acb'" "verilog_design2_top: 'acb'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" \
  "clock: ['clk', 'csr_clk']" "control_rule: off" "hints: ['in/stages']" \
  "threads: $(THREADS)" "budget_wall_s: 1800" "report_json: report.json" "log_file: equiv.log" > $(3)/job.yaml
cd $$(readlink -f $(3)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
tail -n 1 $(3)/run.log
endef

-include tools/sim.mk
-include tools/pnr.mk
