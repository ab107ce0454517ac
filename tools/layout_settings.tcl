# No repeaters against switching neighbours on the nets into or over the tiles. No sign-off limit
# asks for them, and they took 5,234 buffers at global route and most of the 11,329 that
# timing-driven placement kept in release 1.0.
set_signoff_parts -noise_cures 0
