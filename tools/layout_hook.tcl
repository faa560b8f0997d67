# Layout tool settings

# Turn off the repairs against crosstalk. No limit of the design asks for
# them, and on a large top they added thousands of buffers and overflowed.
set_signoff_parts -noise_cures 0
