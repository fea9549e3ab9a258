# Mutants that change no output, with the reason. The runner runs them and expects them to survive.

# The flag is only set while the hold-off is set, and every clear that these mutants skip
# clears the hold-off too. The next window of the context then finds the hold-off clear and
# writes 0 into the flag, before anything reads it again.
flag_kept_by_sf_disable
flag_kept_by_hand_back

# In the cycle of an SF disable only the last bin differs (kept where the RTL loads it), and the
# disable clears the count, so the next window starts a run whatever the last bin is.
bridge_during_sf_disable
