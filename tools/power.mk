# gate-level runs of the testbench for the power checks (checks/power.mk)
SIM_TOOL ?= poppy

# the netlist starts from x with the kit's cell models, timing off
GATE_SIM_OPTIONS := -nospecify --threads 1

# A whole run, which passes when it reaches $finish with no error. The status file's first line is
# "ran N" or "stopped N", with N errors, and its second line tells how the run ended.
# $(call gate_sim,FILE_LIST,INCLUDES,TIMESCALE,TOP,PLUSARGS,LOG,STATUS)
gate_sim = rm -f $(7); { $(SIM_TOOL) sim -f $(1) $(addprefix -I,$(2)) --timescale-override $(3) --top $(4) $(GATE_SIM_OPTIONS) \
  $(5) --status $(7) --status-ended > $(6) 2>&1 || true; }; \
  grep -qx 'ran 0' $(7) && grep -q '^finish ' $(7)

# The same run, stopped at TO_NS, with the activity (SAIF) of every net below SCOPE from FROM_NS on.
# Both times are in ticks of the 1 ps precision. A run that reaches its time limit exits 1 and its
# status says "timeout", and it stops at the last event before the limit, so the SAIF's duration
# is a little short of the window.
# $(call gate_activity,FILE_LIST,INCLUDES,TIMESCALE,TOP,PLUSARGS,LOG,STATUS,SAIF,SCOPE,FROM_NS,TO_NS)
gate_activity = rm -f $(7); { $(SIM_TOOL) sim -f $(1) $(addprefix -I,$(2)) --timescale-override $(3) --top $(4) $(GATE_SIM_OPTIONS) \
  $(5) --activity $(8) --activity-scope $(9) --activity-from $(10)000 -timeout $(11)000 \
  --status $(7) --status-ended > $(6) 2>&1 || true; }; \
  grep -qx 'stopped 0' $(7) && grep -q '^timeout ' $(7)
