# ----------------------------------------------------------------------
# event_counters.sby
# Property proof job of event_counters
# ----------------------------------------------------------------------

[options]
mode  prove
depth 3

[engines]
smtbmc yices

[script]
read_slang event_counters.sv event_counters_proof.sv --top event_counters_proof
prep -top event_counters_proof

[files]
event_counters.sv       @COUNTERS@
event_counters_proof.sv @PROOF@
