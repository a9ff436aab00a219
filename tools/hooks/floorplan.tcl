# No limit asks for crosstalk repair, and its buffers crowd the die, so the cures stay off.
set_signoff_parts -noise_cures 0
