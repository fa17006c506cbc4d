# HOLD
# Endpoints that the hold repair leaves get this buffer ahead of their pin,
# the hold repair's own smallest, for at most this many rounds.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_rounds 3
