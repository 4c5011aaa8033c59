# =============================================================================
# scan_shift_tile_fault.sed : tile netlist with one scan input moved
# =============================================================================

# Deliberate test case for scan_shift: the SI pin of input_message[1] moves to
# the net that drives scan_out[5], so chain 5 forks and the flip-flop's own
# chain is cut. The stitch names that net, so the edit holds after a rerun.
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\input_message\[1\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(scan_out_chain_5)/
