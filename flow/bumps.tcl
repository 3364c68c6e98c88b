# bump array
# Each rail is fed from 16 um pads on a 50 um pitch, VDD centred at 12.5 um
# from the die origin and VSS 25 um further on in both directions.
set bump_pitch 50.0
set bump_pad 16.0
set bump_first {VDD 12.5 VSS 37.5}
