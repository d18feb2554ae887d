# Reserved stripes of M6 and M7

# Reserve a quarter of the M6 and M7 tracks for the chip's feedthrough routing
# The pattern is fixed to the die origin. On M6, which runs east-west, 16 of every 64 tracks (a 1.024 um band every
# 4.096 um) are reserved, so the M8 straps and their via stacks fit between the bands. On M7, which runs north-south, 3
# of every 12 tracks (0.768 um period) are reserved, so the M5 straps, whose stacks cross M7, sit between them at any
# multiple of 0.768 um.
set track_offset(M6) 0.016
set track_pitch(M6) 0.064
set stripe_period(M6) 64
set stripe_reserved(M6) {48 63}

set track_offset(M7) 0.016
set track_pitch(M7) 0.064
set stripe_period(M7) 12
set stripe_reserved(M7) {9 11}
