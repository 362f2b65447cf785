# Layout tool settings

# Turn off the router's repair of nets that switching neighbours may
# disturb. Without a sign-off aim it still cured block inputs and wires over
# the tiles and SRAMs, which added about 19,000 buffers to the macro's band
# in timing-driven placement (run top-08). Sign-off times without a
# crosstalk term and no limit bounds noise, so the buffers bought nothing.
set_signoff_parts -noise_cures 0
