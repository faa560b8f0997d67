# Assabet-NCC one-lane derivative settings

# The derivative keeps the two-lane block's settings where its rules are the
# same, and sets its own outline, channels, spine and spares here (plan,
# section "One-lane derivative").

# floorplan
unset -nocomplain core_width_um
# Outline at the derivative's RTL freeze: the placed standard cells with the
# spares cover 1,507,574 um2, so at 66% of the core outside the macros they
# need 2,284,203 um2, and with the macros' 1,925,333 um2 the core is
# 4,209,536 um2 at 4:3.
set core_area_um2 4209536
set core_aspect 0.75
# The slices lose a chord lane and keep their prefix history, so a channel
# of two slices needs about 80% of the two-lane height.
set channel_height 150.0
# One chord a slice crosses into the spine, and one disk sum crosses the
# band, half the two-lane wiring, so both strips narrow.
set spine_width 120.0
set band_width 90.0
# CS3 stands level with the channel of LB13 and LB14 across the band, as at
# two lanes. At the lower outline a space of 230 um put CS3's top 39 um above
# LB13's lower edge, and the band's north-to-south nets overflowed there by
# one or two tracks.
set stack_space 186.0

# placement
# The pixel port's registers are left to the placer at one lane. Holding
# them in the six rows between LB4 and LB5 cost 0.13 ns on the derivative's
# latest path and left one track of overflow beside LB14, and relieved no
# overflow at the west edge, where the derivative's routes have none.
set pixel_port_flops 0
# about 1% of the placed cell area
set spare_groups 48
