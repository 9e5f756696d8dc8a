# Keep every register as the RTL writes it: no state machine recoding

# Synthesis otherwise takes any register loaded only with constants for a
# state machine and recodes it, also where the register has no reset. The
# packer's step_meta is such a register: it holds the tile's meta code from
# the tile's first step and is not reset, since it is read only after that
# step. Recoded, it powered up in a code outside its three states from one of
# the gate-level runs' random starts and never left it, so every write of
# that slice carried a wrong meta code (slice run 17, test=workload from the
# second random start). The RTL comparison also reads recoded registers as
# unmatched. The attribute makes the state machine passes skip every signal.
setattr -set fsm_encoding "\"none\"" w:*
