# Settings of the top's layout that only laypnr has, sourced by the floorplan step and kept in the
# database for every later step

# laypnr's repair buffers nets into and over hardened blocks against crosstalk, which no limit of
# the sign-off asks for. At the top's global route it put 22,003 buffers on the nets into and over
# the slices and the repair that followed ended at -169 ps; without these cures it put 223 and
# ended at +5.0 ps (layout run T33 and its trial).
set_signoff_parts -noise_cures 0
