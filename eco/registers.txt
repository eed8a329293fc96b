# registers whose next state the patch changes: every counter, and the two bits of the held read word
# that the new ID value changes
u_cfg.counter[*]
u_cfg.held_word[0]
u_cfg.held_word[1]
