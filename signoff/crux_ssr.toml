# ----------------------------------------------------------------------------
# crux_ssr.toml : top sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/crux_ssr.limits.toml"
design = "designs/crux_ssr.json"

# The top holds eight partitions and 460,000 cells in all, so every tool
# gets three times its time-out.
patience = 3

[files]
synth = "build/crux_ssr/synth.v"
odb = "build/crux_ssr/final.odb"
gds = "build/crux_ssr/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/crux_ssr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crux_ssr.sdc"]

# Macros

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/tile/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/tile/mem/fakeram_256x64.sv"]

[[macro]]
name = "crux_tile"
lef = "build/crux_tile/crux_tile.lef"
gds = "build/crux_tile/final.gds"
lib = { slow = "build/crux_tile/crux_tile_slow.lib", typical = "build/crux_tile/crux_tile_typical.lib", fast = "build/crux_tile/crux_tile_fast.lib" }
report = "build/signoff/crux_tile/report.json"

# Power
#
# Bumps of 16 um stand on a 40 um pitch for each rail, in seven rows at
# y = 20 + 40j um, with VSS and VDD columns 20 um apart over the M9 straps
# (VSS at x = 11.08 + 40i, VDD at x = 31.08 + 40i, the strap centres that
# the grid draws). Each bump feeds its strap at three points under the pad,
# at its centre and 6 um either side. Each partition instance draws the
# power of its own sign-off run on the workload, which counts its eight
# memories at 3 mW each, so the top grid carries all 64 memories.

[power.sources]
VDD = [
  ["M9", 31.08, 14.0], ["M9", 31.08, 20.0], ["M9", 31.08, 26.0], ["M9", 31.08, 54.0], ["M9", 31.08, 60.0], ["M9", 31.08, 66.0],
  ["M9", 31.08, 94.0], ["M9", 31.08, 100.0], ["M9", 31.08, 106.0], ["M9", 31.08, 134.0], ["M9", 31.08, 140.0], ["M9", 31.08, 146.0],
  ["M9", 31.08, 174.0], ["M9", 31.08, 180.0], ["M9", 31.08, 186.0], ["M9", 31.08, 214.0], ["M9", 31.08, 220.0], ["M9", 31.08, 226.0],
  ["M9", 31.08, 254.0], ["M9", 31.08, 260.0], ["M9", 31.08, 266.0], ["M9", 71.08, 14.0], ["M9", 71.08, 20.0], ["M9", 71.08, 26.0],
  ["M9", 71.08, 54.0], ["M9", 71.08, 60.0], ["M9", 71.08, 66.0], ["M9", 71.08, 94.0], ["M9", 71.08, 100.0], ["M9", 71.08, 106.0],
  ["M9", 71.08, 134.0], ["M9", 71.08, 140.0], ["M9", 71.08, 146.0], ["M9", 71.08, 174.0], ["M9", 71.08, 180.0], ["M9", 71.08, 186.0],
  ["M9", 71.08, 214.0], ["M9", 71.08, 220.0], ["M9", 71.08, 226.0], ["M9", 71.08, 254.0], ["M9", 71.08, 260.0], ["M9", 71.08, 266.0],
  ["M9", 111.08, 14.0], ["M9", 111.08, 20.0], ["M9", 111.08, 26.0], ["M9", 111.08, 54.0], ["M9", 111.08, 60.0], ["M9", 111.08, 66.0],
  ["M9", 111.08, 94.0], ["M9", 111.08, 100.0], ["M9", 111.08, 106.0], ["M9", 111.08, 134.0], ["M9", 111.08, 140.0], ["M9", 111.08, 146.0],
  ["M9", 111.08, 174.0], ["M9", 111.08, 180.0], ["M9", 111.08, 186.0], ["M9", 111.08, 214.0], ["M9", 111.08, 220.0], ["M9", 111.08, 226.0],
  ["M9", 111.08, 254.0], ["M9", 111.08, 260.0], ["M9", 111.08, 266.0], ["M9", 151.08, 14.0], ["M9", 151.08, 20.0], ["M9", 151.08, 26.0],
  ["M9", 151.08, 54.0], ["M9", 151.08, 60.0], ["M9", 151.08, 66.0], ["M9", 151.08, 94.0], ["M9", 151.08, 100.0], ["M9", 151.08, 106.0],
  ["M9", 151.08, 134.0], ["M9", 151.08, 140.0], ["M9", 151.08, 146.0], ["M9", 151.08, 174.0], ["M9", 151.08, 180.0], ["M9", 151.08, 186.0],
  ["M9", 151.08, 214.0], ["M9", 151.08, 220.0], ["M9", 151.08, 226.0], ["M9", 151.08, 254.0], ["M9", 151.08, 260.0], ["M9", 151.08, 266.0],
  ["M9", 191.08, 14.0], ["M9", 191.08, 20.0], ["M9", 191.08, 26.0], ["M9", 191.08, 54.0], ["M9", 191.08, 60.0], ["M9", 191.08, 66.0],
  ["M9", 191.08, 94.0], ["M9", 191.08, 100.0], ["M9", 191.08, 106.0], ["M9", 191.08, 134.0], ["M9", 191.08, 140.0], ["M9", 191.08, 146.0],
  ["M9", 191.08, 174.0], ["M9", 191.08, 180.0], ["M9", 191.08, 186.0], ["M9", 191.08, 214.0], ["M9", 191.08, 220.0], ["M9", 191.08, 226.0],
  ["M9", 191.08, 254.0], ["M9", 191.08, 260.0], ["M9", 191.08, 266.0], ["M9", 231.08, 14.0], ["M9", 231.08, 20.0], ["M9", 231.08, 26.0],
  ["M9", 231.08, 54.0], ["M9", 231.08, 60.0], ["M9", 231.08, 66.0], ["M9", 231.08, 94.0], ["M9", 231.08, 100.0], ["M9", 231.08, 106.0],
  ["M9", 231.08, 134.0], ["M9", 231.08, 140.0], ["M9", 231.08, 146.0], ["M9", 231.08, 174.0], ["M9", 231.08, 180.0], ["M9", 231.08, 186.0],
  ["M9", 231.08, 214.0], ["M9", 231.08, 220.0], ["M9", 231.08, 226.0], ["M9", 231.08, 254.0], ["M9", 231.08, 260.0], ["M9", 231.08, 266.0],
  ["M9", 271.08, 14.0], ["M9", 271.08, 20.0], ["M9", 271.08, 26.0], ["M9", 271.08, 54.0], ["M9", 271.08, 60.0], ["M9", 271.08, 66.0],
  ["M9", 271.08, 94.0], ["M9", 271.08, 100.0], ["M9", 271.08, 106.0], ["M9", 271.08, 134.0], ["M9", 271.08, 140.0], ["M9", 271.08, 146.0],
  ["M9", 271.08, 174.0], ["M9", 271.08, 180.0], ["M9", 271.08, 186.0], ["M9", 271.08, 214.0], ["M9", 271.08, 220.0], ["M9", 271.08, 226.0],
  ["M9", 271.08, 254.0], ["M9", 271.08, 260.0], ["M9", 271.08, 266.0], ["M9", 311.08, 14.0], ["M9", 311.08, 20.0], ["M9", 311.08, 26.0],
  ["M9", 311.08, 54.0], ["M9", 311.08, 60.0], ["M9", 311.08, 66.0], ["M9", 311.08, 94.0], ["M9", 311.08, 100.0], ["M9", 311.08, 106.0],
  ["M9", 311.08, 134.0], ["M9", 311.08, 140.0], ["M9", 311.08, 146.0], ["M9", 311.08, 174.0], ["M9", 311.08, 180.0], ["M9", 311.08, 186.0],
  ["M9", 311.08, 214.0], ["M9", 311.08, 220.0], ["M9", 311.08, 226.0], ["M9", 311.08, 254.0], ["M9", 311.08, 260.0], ["M9", 311.08, 266.0],
  ["M9", 351.08, 14.0], ["M9", 351.08, 20.0], ["M9", 351.08, 26.0], ["M9", 351.08, 54.0], ["M9", 351.08, 60.0], ["M9", 351.08, 66.0],
  ["M9", 351.08, 94.0], ["M9", 351.08, 100.0], ["M9", 351.08, 106.0], ["M9", 351.08, 134.0], ["M9", 351.08, 140.0], ["M9", 351.08, 146.0],
  ["M9", 351.08, 174.0], ["M9", 351.08, 180.0], ["M9", 351.08, 186.0], ["M9", 351.08, 214.0], ["M9", 351.08, 220.0], ["M9", 351.08, 226.0],
  ["M9", 351.08, 254.0], ["M9", 351.08, 260.0], ["M9", 351.08, 266.0], ["M9", 391.08, 14.0], ["M9", 391.08, 20.0], ["M9", 391.08, 26.0],
  ["M9", 391.08, 54.0], ["M9", 391.08, 60.0], ["M9", 391.08, 66.0], ["M9", 391.08, 94.0], ["M9", 391.08, 100.0], ["M9", 391.08, 106.0],
  ["M9", 391.08, 134.0], ["M9", 391.08, 140.0], ["M9", 391.08, 146.0], ["M9", 391.08, 174.0], ["M9", 391.08, 180.0], ["M9", 391.08, 186.0],
  ["M9", 391.08, 214.0], ["M9", 391.08, 220.0], ["M9", 391.08, 226.0], ["M9", 391.08, 254.0], ["M9", 391.08, 260.0], ["M9", 391.08, 266.0],
  ["M9", 431.08, 14.0], ["M9", 431.08, 20.0], ["M9", 431.08, 26.0], ["M9", 431.08, 54.0], ["M9", 431.08, 60.0], ["M9", 431.08, 66.0],
  ["M9", 431.08, 94.0], ["M9", 431.08, 100.0], ["M9", 431.08, 106.0], ["M9", 431.08, 134.0], ["M9", 431.08, 140.0], ["M9", 431.08, 146.0],
  ["M9", 431.08, 174.0], ["M9", 431.08, 180.0], ["M9", 431.08, 186.0], ["M9", 431.08, 214.0], ["M9", 431.08, 220.0], ["M9", 431.08, 226.0],
  ["M9", 431.08, 254.0], ["M9", 431.08, 260.0], ["M9", 431.08, 266.0], ["M9", 471.08, 14.0], ["M9", 471.08, 20.0], ["M9", 471.08, 26.0],
  ["M9", 471.08, 54.0], ["M9", 471.08, 60.0], ["M9", 471.08, 66.0], ["M9", 471.08, 94.0], ["M9", 471.08, 100.0], ["M9", 471.08, 106.0],
  ["M9", 471.08, 134.0], ["M9", 471.08, 140.0], ["M9", 471.08, 146.0], ["M9", 471.08, 174.0], ["M9", 471.08, 180.0], ["M9", 471.08, 186.0],
  ["M9", 471.08, 214.0], ["M9", 471.08, 220.0], ["M9", 471.08, 226.0], ["M9", 471.08, 254.0], ["M9", 471.08, 260.0], ["M9", 471.08, 266.0],
  ["M9", 511.08, 14.0], ["M9", 511.08, 20.0], ["M9", 511.08, 26.0], ["M9", 511.08, 54.0], ["M9", 511.08, 60.0], ["M9", 511.08, 66.0],
  ["M9", 511.08, 94.0], ["M9", 511.08, 100.0], ["M9", 511.08, 106.0], ["M9", 511.08, 134.0], ["M9", 511.08, 140.0], ["M9", 511.08, 146.0],
  ["M9", 511.08, 174.0], ["M9", 511.08, 180.0], ["M9", 511.08, 186.0], ["M9", 511.08, 214.0], ["M9", 511.08, 220.0], ["M9", 511.08, 226.0],
  ["M9", 511.08, 254.0], ["M9", 511.08, 260.0], ["M9", 511.08, 266.0], ["M9", 551.08, 14.0], ["M9", 551.08, 20.0], ["M9", 551.08, 26.0],
  ["M9", 551.08, 54.0], ["M9", 551.08, 60.0], ["M9", 551.08, 66.0], ["M9", 551.08, 94.0], ["M9", 551.08, 100.0], ["M9", 551.08, 106.0],
  ["M9", 551.08, 134.0], ["M9", 551.08, 140.0], ["M9", 551.08, 146.0], ["M9", 551.08, 174.0], ["M9", 551.08, 180.0], ["M9", 551.08, 186.0],
  ["M9", 551.08, 214.0], ["M9", 551.08, 220.0], ["M9", 551.08, 226.0], ["M9", 551.08, 254.0], ["M9", 551.08, 260.0], ["M9", 551.08, 266.0],
  ["M9", 591.08, 14.0], ["M9", 591.08, 20.0], ["M9", 591.08, 26.0], ["M9", 591.08, 54.0], ["M9", 591.08, 60.0], ["M9", 591.08, 66.0],
  ["M9", 591.08, 94.0], ["M9", 591.08, 100.0], ["M9", 591.08, 106.0], ["M9", 591.08, 134.0], ["M9", 591.08, 140.0], ["M9", 591.08, 146.0],
  ["M9", 591.08, 174.0], ["M9", 591.08, 180.0], ["M9", 591.08, 186.0], ["M9", 591.08, 214.0], ["M9", 591.08, 220.0], ["M9", 591.08, 226.0],
  ["M9", 591.08, 254.0], ["M9", 591.08, 260.0], ["M9", 591.08, 266.0], ["M9", 631.08, 14.0], ["M9", 631.08, 20.0], ["M9", 631.08, 26.0],
  ["M9", 631.08, 54.0], ["M9", 631.08, 60.0], ["M9", 631.08, 66.0], ["M9", 631.08, 94.0], ["M9", 631.08, 100.0], ["M9", 631.08, 106.0],
  ["M9", 631.08, 134.0], ["M9", 631.08, 140.0], ["M9", 631.08, 146.0], ["M9", 631.08, 174.0], ["M9", 631.08, 180.0], ["M9", 631.08, 186.0],
  ["M9", 631.08, 214.0], ["M9", 631.08, 220.0], ["M9", 631.08, 226.0], ["M9", 631.08, 254.0], ["M9", 631.08, 260.0], ["M9", 631.08, 266.0],
  ["M9", 671.08, 14.0], ["M9", 671.08, 20.0], ["M9", 671.08, 26.0], ["M9", 671.08, 54.0], ["M9", 671.08, 60.0], ["M9", 671.08, 66.0],
  ["M9", 671.08, 94.0], ["M9", 671.08, 100.0], ["M9", 671.08, 106.0], ["M9", 671.08, 134.0], ["M9", 671.08, 140.0], ["M9", 671.08, 146.0],
  ["M9", 671.08, 174.0], ["M9", 671.08, 180.0], ["M9", 671.08, 186.0], ["M9", 671.08, 214.0], ["M9", 671.08, 220.0], ["M9", 671.08, 226.0],
  ["M9", 671.08, 254.0], ["M9", 671.08, 260.0], ["M9", 671.08, 266.0], ["M9", 711.08, 14.0], ["M9", 711.08, 20.0], ["M9", 711.08, 26.0],
  ["M9", 711.08, 54.0], ["M9", 711.08, 60.0], ["M9", 711.08, 66.0], ["M9", 711.08, 94.0], ["M9", 711.08, 100.0], ["M9", 711.08, 106.0],
  ["M9", 711.08, 134.0], ["M9", 711.08, 140.0], ["M9", 711.08, 146.0], ["M9", 711.08, 174.0], ["M9", 711.08, 180.0], ["M9", 711.08, 186.0],
  ["M9", 711.08, 214.0], ["M9", 711.08, 220.0], ["M9", 711.08, 226.0], ["M9", 711.08, 254.0], ["M9", 711.08, 260.0], ["M9", 711.08, 266.0],
  ["M9", 751.08, 14.0], ["M9", 751.08, 20.0], ["M9", 751.08, 26.0], ["M9", 751.08, 54.0], ["M9", 751.08, 60.0], ["M9", 751.08, 66.0],
  ["M9", 751.08, 94.0], ["M9", 751.08, 100.0], ["M9", 751.08, 106.0], ["M9", 751.08, 134.0], ["M9", 751.08, 140.0], ["M9", 751.08, 146.0],
  ["M9", 751.08, 174.0], ["M9", 751.08, 180.0], ["M9", 751.08, 186.0], ["M9", 751.08, 214.0], ["M9", 751.08, 220.0], ["M9", 751.08, 226.0],
  ["M9", 751.08, 254.0], ["M9", 751.08, 260.0], ["M9", 751.08, 266.0], ["M9", 791.08, 14.0], ["M9", 791.08, 20.0], ["M9", 791.08, 26.0],
  ["M9", 791.08, 54.0], ["M9", 791.08, 60.0], ["M9", 791.08, 66.0], ["M9", 791.08, 94.0], ["M9", 791.08, 100.0], ["M9", 791.08, 106.0],
  ["M9", 791.08, 134.0], ["M9", 791.08, 140.0], ["M9", 791.08, 146.0], ["M9", 791.08, 174.0], ["M9", 791.08, 180.0], ["M9", 791.08, 186.0],
  ["M9", 791.08, 214.0], ["M9", 791.08, 220.0], ["M9", 791.08, 226.0], ["M9", 791.08, 254.0], ["M9", 791.08, 260.0], ["M9", 791.08, 266.0],
  ["M9", 831.08, 14.0], ["M9", 831.08, 20.0], ["M9", 831.08, 26.0], ["M9", 831.08, 54.0], ["M9", 831.08, 60.0], ["M9", 831.08, 66.0],
  ["M9", 831.08, 94.0], ["M9", 831.08, 100.0], ["M9", 831.08, 106.0], ["M9", 831.08, 134.0], ["M9", 831.08, 140.0], ["M9", 831.08, 146.0],
  ["M9", 831.08, 174.0], ["M9", 831.08, 180.0], ["M9", 831.08, 186.0], ["M9", 831.08, 214.0], ["M9", 831.08, 220.0], ["M9", 831.08, 226.0],
  ["M9", 831.08, 254.0], ["M9", 831.08, 260.0], ["M9", 831.08, 266.0],
]
VSS = [
  ["M9", 11.08, 14.0], ["M9", 11.08, 20.0], ["M9", 11.08, 26.0], ["M9", 11.08, 54.0], ["M9", 11.08, 60.0], ["M9", 11.08, 66.0],
  ["M9", 11.08, 94.0], ["M9", 11.08, 100.0], ["M9", 11.08, 106.0], ["M9", 11.08, 134.0], ["M9", 11.08, 140.0], ["M9", 11.08, 146.0],
  ["M9", 11.08, 174.0], ["M9", 11.08, 180.0], ["M9", 11.08, 186.0], ["M9", 11.08, 214.0], ["M9", 11.08, 220.0], ["M9", 11.08, 226.0],
  ["M9", 11.08, 254.0], ["M9", 11.08, 260.0], ["M9", 11.08, 266.0], ["M9", 51.08, 14.0], ["M9", 51.08, 20.0], ["M9", 51.08, 26.0],
  ["M9", 51.08, 54.0], ["M9", 51.08, 60.0], ["M9", 51.08, 66.0], ["M9", 51.08, 94.0], ["M9", 51.08, 100.0], ["M9", 51.08, 106.0],
  ["M9", 51.08, 134.0], ["M9", 51.08, 140.0], ["M9", 51.08, 146.0], ["M9", 51.08, 174.0], ["M9", 51.08, 180.0], ["M9", 51.08, 186.0],
  ["M9", 51.08, 214.0], ["M9", 51.08, 220.0], ["M9", 51.08, 226.0], ["M9", 51.08, 254.0], ["M9", 51.08, 260.0], ["M9", 51.08, 266.0],
  ["M9", 91.08, 14.0], ["M9", 91.08, 20.0], ["M9", 91.08, 26.0], ["M9", 91.08, 54.0], ["M9", 91.08, 60.0], ["M9", 91.08, 66.0],
  ["M9", 91.08, 94.0], ["M9", 91.08, 100.0], ["M9", 91.08, 106.0], ["M9", 91.08, 134.0], ["M9", 91.08, 140.0], ["M9", 91.08, 146.0],
  ["M9", 91.08, 174.0], ["M9", 91.08, 180.0], ["M9", 91.08, 186.0], ["M9", 91.08, 214.0], ["M9", 91.08, 220.0], ["M9", 91.08, 226.0],
  ["M9", 91.08, 254.0], ["M9", 91.08, 260.0], ["M9", 91.08, 266.0], ["M9", 131.08, 14.0], ["M9", 131.08, 20.0], ["M9", 131.08, 26.0],
  ["M9", 131.08, 54.0], ["M9", 131.08, 60.0], ["M9", 131.08, 66.0], ["M9", 131.08, 94.0], ["M9", 131.08, 100.0], ["M9", 131.08, 106.0],
  ["M9", 131.08, 134.0], ["M9", 131.08, 140.0], ["M9", 131.08, 146.0], ["M9", 131.08, 174.0], ["M9", 131.08, 180.0], ["M9", 131.08, 186.0],
  ["M9", 131.08, 214.0], ["M9", 131.08, 220.0], ["M9", 131.08, 226.0], ["M9", 131.08, 254.0], ["M9", 131.08, 260.0], ["M9", 131.08, 266.0],
  ["M9", 171.08, 14.0], ["M9", 171.08, 20.0], ["M9", 171.08, 26.0], ["M9", 171.08, 54.0], ["M9", 171.08, 60.0], ["M9", 171.08, 66.0],
  ["M9", 171.08, 94.0], ["M9", 171.08, 100.0], ["M9", 171.08, 106.0], ["M9", 171.08, 134.0], ["M9", 171.08, 140.0], ["M9", 171.08, 146.0],
  ["M9", 171.08, 174.0], ["M9", 171.08, 180.0], ["M9", 171.08, 186.0], ["M9", 171.08, 214.0], ["M9", 171.08, 220.0], ["M9", 171.08, 226.0],
  ["M9", 171.08, 254.0], ["M9", 171.08, 260.0], ["M9", 171.08, 266.0], ["M9", 211.08, 14.0], ["M9", 211.08, 20.0], ["M9", 211.08, 26.0],
  ["M9", 211.08, 54.0], ["M9", 211.08, 60.0], ["M9", 211.08, 66.0], ["M9", 211.08, 94.0], ["M9", 211.08, 100.0], ["M9", 211.08, 106.0],
  ["M9", 211.08, 134.0], ["M9", 211.08, 140.0], ["M9", 211.08, 146.0], ["M9", 211.08, 174.0], ["M9", 211.08, 180.0], ["M9", 211.08, 186.0],
  ["M9", 211.08, 214.0], ["M9", 211.08, 220.0], ["M9", 211.08, 226.0], ["M9", 211.08, 254.0], ["M9", 211.08, 260.0], ["M9", 211.08, 266.0],
  ["M9", 251.08, 14.0], ["M9", 251.08, 20.0], ["M9", 251.08, 26.0], ["M9", 251.08, 54.0], ["M9", 251.08, 60.0], ["M9", 251.08, 66.0],
  ["M9", 251.08, 94.0], ["M9", 251.08, 100.0], ["M9", 251.08, 106.0], ["M9", 251.08, 134.0], ["M9", 251.08, 140.0], ["M9", 251.08, 146.0],
  ["M9", 251.08, 174.0], ["M9", 251.08, 180.0], ["M9", 251.08, 186.0], ["M9", 251.08, 214.0], ["M9", 251.08, 220.0], ["M9", 251.08, 226.0],
  ["M9", 251.08, 254.0], ["M9", 251.08, 260.0], ["M9", 251.08, 266.0], ["M9", 291.08, 14.0], ["M9", 291.08, 20.0], ["M9", 291.08, 26.0],
  ["M9", 291.08, 54.0], ["M9", 291.08, 60.0], ["M9", 291.08, 66.0], ["M9", 291.08, 94.0], ["M9", 291.08, 100.0], ["M9", 291.08, 106.0],
  ["M9", 291.08, 134.0], ["M9", 291.08, 140.0], ["M9", 291.08, 146.0], ["M9", 291.08, 174.0], ["M9", 291.08, 180.0], ["M9", 291.08, 186.0],
  ["M9", 291.08, 214.0], ["M9", 291.08, 220.0], ["M9", 291.08, 226.0], ["M9", 291.08, 254.0], ["M9", 291.08, 260.0], ["M9", 291.08, 266.0],
  ["M9", 331.08, 14.0], ["M9", 331.08, 20.0], ["M9", 331.08, 26.0], ["M9", 331.08, 54.0], ["M9", 331.08, 60.0], ["M9", 331.08, 66.0],
  ["M9", 331.08, 94.0], ["M9", 331.08, 100.0], ["M9", 331.08, 106.0], ["M9", 331.08, 134.0], ["M9", 331.08, 140.0], ["M9", 331.08, 146.0],
  ["M9", 331.08, 174.0], ["M9", 331.08, 180.0], ["M9", 331.08, 186.0], ["M9", 331.08, 214.0], ["M9", 331.08, 220.0], ["M9", 331.08, 226.0],
  ["M9", 331.08, 254.0], ["M9", 331.08, 260.0], ["M9", 331.08, 266.0], ["M9", 371.08, 14.0], ["M9", 371.08, 20.0], ["M9", 371.08, 26.0],
  ["M9", 371.08, 54.0], ["M9", 371.08, 60.0], ["M9", 371.08, 66.0], ["M9", 371.08, 94.0], ["M9", 371.08, 100.0], ["M9", 371.08, 106.0],
  ["M9", 371.08, 134.0], ["M9", 371.08, 140.0], ["M9", 371.08, 146.0], ["M9", 371.08, 174.0], ["M9", 371.08, 180.0], ["M9", 371.08, 186.0],
  ["M9", 371.08, 214.0], ["M9", 371.08, 220.0], ["M9", 371.08, 226.0], ["M9", 371.08, 254.0], ["M9", 371.08, 260.0], ["M9", 371.08, 266.0],
  ["M9", 411.08, 14.0], ["M9", 411.08, 20.0], ["M9", 411.08, 26.0], ["M9", 411.08, 54.0], ["M9", 411.08, 60.0], ["M9", 411.08, 66.0],
  ["M9", 411.08, 94.0], ["M9", 411.08, 100.0], ["M9", 411.08, 106.0], ["M9", 411.08, 134.0], ["M9", 411.08, 140.0], ["M9", 411.08, 146.0],
  ["M9", 411.08, 174.0], ["M9", 411.08, 180.0], ["M9", 411.08, 186.0], ["M9", 411.08, 214.0], ["M9", 411.08, 220.0], ["M9", 411.08, 226.0],
  ["M9", 411.08, 254.0], ["M9", 411.08, 260.0], ["M9", 411.08, 266.0], ["M9", 451.08, 14.0], ["M9", 451.08, 20.0], ["M9", 451.08, 26.0],
  ["M9", 451.08, 54.0], ["M9", 451.08, 60.0], ["M9", 451.08, 66.0], ["M9", 451.08, 94.0], ["M9", 451.08, 100.0], ["M9", 451.08, 106.0],
  ["M9", 451.08, 134.0], ["M9", 451.08, 140.0], ["M9", 451.08, 146.0], ["M9", 451.08, 174.0], ["M9", 451.08, 180.0], ["M9", 451.08, 186.0],
  ["M9", 451.08, 214.0], ["M9", 451.08, 220.0], ["M9", 451.08, 226.0], ["M9", 451.08, 254.0], ["M9", 451.08, 260.0], ["M9", 451.08, 266.0],
  ["M9", 491.08, 14.0], ["M9", 491.08, 20.0], ["M9", 491.08, 26.0], ["M9", 491.08, 54.0], ["M9", 491.08, 60.0], ["M9", 491.08, 66.0],
  ["M9", 491.08, 94.0], ["M9", 491.08, 100.0], ["M9", 491.08, 106.0], ["M9", 491.08, 134.0], ["M9", 491.08, 140.0], ["M9", 491.08, 146.0],
  ["M9", 491.08, 174.0], ["M9", 491.08, 180.0], ["M9", 491.08, 186.0], ["M9", 491.08, 214.0], ["M9", 491.08, 220.0], ["M9", 491.08, 226.0],
  ["M9", 491.08, 254.0], ["M9", 491.08, 260.0], ["M9", 491.08, 266.0], ["M9", 531.08, 14.0], ["M9", 531.08, 20.0], ["M9", 531.08, 26.0],
  ["M9", 531.08, 54.0], ["M9", 531.08, 60.0], ["M9", 531.08, 66.0], ["M9", 531.08, 94.0], ["M9", 531.08, 100.0], ["M9", 531.08, 106.0],
  ["M9", 531.08, 134.0], ["M9", 531.08, 140.0], ["M9", 531.08, 146.0], ["M9", 531.08, 174.0], ["M9", 531.08, 180.0], ["M9", 531.08, 186.0],
  ["M9", 531.08, 214.0], ["M9", 531.08, 220.0], ["M9", 531.08, 226.0], ["M9", 531.08, 254.0], ["M9", 531.08, 260.0], ["M9", 531.08, 266.0],
  ["M9", 571.08, 14.0], ["M9", 571.08, 20.0], ["M9", 571.08, 26.0], ["M9", 571.08, 54.0], ["M9", 571.08, 60.0], ["M9", 571.08, 66.0],
  ["M9", 571.08, 94.0], ["M9", 571.08, 100.0], ["M9", 571.08, 106.0], ["M9", 571.08, 134.0], ["M9", 571.08, 140.0], ["M9", 571.08, 146.0],
  ["M9", 571.08, 174.0], ["M9", 571.08, 180.0], ["M9", 571.08, 186.0], ["M9", 571.08, 214.0], ["M9", 571.08, 220.0], ["M9", 571.08, 226.0],
  ["M9", 571.08, 254.0], ["M9", 571.08, 260.0], ["M9", 571.08, 266.0], ["M9", 611.08, 14.0], ["M9", 611.08, 20.0], ["M9", 611.08, 26.0],
  ["M9", 611.08, 54.0], ["M9", 611.08, 60.0], ["M9", 611.08, 66.0], ["M9", 611.08, 94.0], ["M9", 611.08, 100.0], ["M9", 611.08, 106.0],
  ["M9", 611.08, 134.0], ["M9", 611.08, 140.0], ["M9", 611.08, 146.0], ["M9", 611.08, 174.0], ["M9", 611.08, 180.0], ["M9", 611.08, 186.0],
  ["M9", 611.08, 214.0], ["M9", 611.08, 220.0], ["M9", 611.08, 226.0], ["M9", 611.08, 254.0], ["M9", 611.08, 260.0], ["M9", 611.08, 266.0],
  ["M9", 651.08, 14.0], ["M9", 651.08, 20.0], ["M9", 651.08, 26.0], ["M9", 651.08, 54.0], ["M9", 651.08, 60.0], ["M9", 651.08, 66.0],
  ["M9", 651.08, 94.0], ["M9", 651.08, 100.0], ["M9", 651.08, 106.0], ["M9", 651.08, 134.0], ["M9", 651.08, 140.0], ["M9", 651.08, 146.0],
  ["M9", 651.08, 174.0], ["M9", 651.08, 180.0], ["M9", 651.08, 186.0], ["M9", 651.08, 214.0], ["M9", 651.08, 220.0], ["M9", 651.08, 226.0],
  ["M9", 651.08, 254.0], ["M9", 651.08, 260.0], ["M9", 651.08, 266.0], ["M9", 691.08, 14.0], ["M9", 691.08, 20.0], ["M9", 691.08, 26.0],
  ["M9", 691.08, 54.0], ["M9", 691.08, 60.0], ["M9", 691.08, 66.0], ["M9", 691.08, 94.0], ["M9", 691.08, 100.0], ["M9", 691.08, 106.0],
  ["M9", 691.08, 134.0], ["M9", 691.08, 140.0], ["M9", 691.08, 146.0], ["M9", 691.08, 174.0], ["M9", 691.08, 180.0], ["M9", 691.08, 186.0],
  ["M9", 691.08, 214.0], ["M9", 691.08, 220.0], ["M9", 691.08, 226.0], ["M9", 691.08, 254.0], ["M9", 691.08, 260.0], ["M9", 691.08, 266.0],
  ["M9", 731.08, 14.0], ["M9", 731.08, 20.0], ["M9", 731.08, 26.0], ["M9", 731.08, 54.0], ["M9", 731.08, 60.0], ["M9", 731.08, 66.0],
  ["M9", 731.08, 94.0], ["M9", 731.08, 100.0], ["M9", 731.08, 106.0], ["M9", 731.08, 134.0], ["M9", 731.08, 140.0], ["M9", 731.08, 146.0],
  ["M9", 731.08, 174.0], ["M9", 731.08, 180.0], ["M9", 731.08, 186.0], ["M9", 731.08, 214.0], ["M9", 731.08, 220.0], ["M9", 731.08, 226.0],
  ["M9", 731.08, 254.0], ["M9", 731.08, 260.0], ["M9", 731.08, 266.0], ["M9", 771.08, 14.0], ["M9", 771.08, 20.0], ["M9", 771.08, 26.0],
  ["M9", 771.08, 54.0], ["M9", 771.08, 60.0], ["M9", 771.08, 66.0], ["M9", 771.08, 94.0], ["M9", 771.08, 100.0], ["M9", 771.08, 106.0],
  ["M9", 771.08, 134.0], ["M9", 771.08, 140.0], ["M9", 771.08, 146.0], ["M9", 771.08, 174.0], ["M9", 771.08, 180.0], ["M9", 771.08, 186.0],
  ["M9", 771.08, 214.0], ["M9", 771.08, 220.0], ["M9", 771.08, 226.0], ["M9", 771.08, 254.0], ["M9", 771.08, 260.0], ["M9", 771.08, 266.0],
  ["M9", 811.08, 14.0], ["M9", 811.08, 20.0], ["M9", 811.08, 26.0], ["M9", 811.08, 54.0], ["M9", 811.08, 60.0], ["M9", 811.08, 66.0],
  ["M9", 811.08, 94.0], ["M9", 811.08, 100.0], ["M9", 811.08, 106.0], ["M9", 811.08, 134.0], ["M9", 811.08, 140.0], ["M9", 811.08, 146.0],
  ["M9", 811.08, 174.0], ["M9", 811.08, 180.0], ["M9", 811.08, 186.0], ["M9", 811.08, 214.0], ["M9", 811.08, 220.0], ["M9", 811.08, 226.0],
  ["M9", 811.08, 254.0], ["M9", 811.08, 260.0], ["M9", 811.08, 266.0], ["M9", 851.08, 14.0], ["M9", 851.08, 20.0], ["M9", 851.08, 26.0],
  ["M9", 851.08, 54.0], ["M9", 851.08, 60.0], ["M9", 851.08, 66.0], ["M9", 851.08, 94.0], ["M9", 851.08, 100.0], ["M9", 851.08, 106.0],
  ["M9", 851.08, 134.0], ["M9", 851.08, 140.0], ["M9", 851.08, 146.0], ["M9", 851.08, 174.0], ["M9", 851.08, 180.0], ["M9", 851.08, 186.0],
  ["M9", 851.08, 214.0], ["M9", 851.08, 220.0], ["M9", 851.08, 226.0], ["M9", 851.08, 254.0], ["M9", 851.08, 260.0], ["M9", 851.08, 266.0],
]

# Ports beyond the locked func budgets
#
# The shift mode keeps the func port delays as written, scan ports have 30%
# of their clock's period each way in both modes, and clocks, resets and
# the static test pins carry the same driver and load as the data ports.

[[timing.port]]
name = ["surfel_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pixel_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously into a reset_sync of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.sync_rst_n", "u_reg_rst_sync.sync_rst_n"]
modes = ["func"]
reason = "each synchronized reset also clears a reset_sync in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_port.done_q"]
reason = "four-phase request and done levels of the register port, through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q", "u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.core_rdata_q"]
reason = "held from the request until done returns, and selected only behind the synchronized request or done"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["shift"]
reason = "held at 1 through the shift mode by case analysis"

# Coverage exclusions

[[coverage.exclude]]
module = "quad_eval"
text = ["above = round ?", "below = round ?", "shx_s[1] <= (ekx < 4'd11)", "shy_s[1] <= (eky < 4'd11)"]
reason = "the cull drops kx or ky below 16, so ekx and eky are at most 10, the shift is at least 1 and round is always 1"

[[coverage.exclude]]
module = "quad_eval"
text = ["(z_7[p] > 26'sh0FF_FFFE)"]
reason = "z0 is at most 32767 x 64 and the two plane terms add at most 2 x 2^30 / 512, so z_7 stays below 6.3 million"

[[coverage.exclude]]
module = "tile_ctrl"
text = ["state_next = SWEEP"]
reason = "state resets to SWEEP and every transition names a state_t code, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "setup_multiplier"
text = ["shift_effective = shift_difference[5]"]
reason = "products with an exponent shift by 14 or 16 against reciprocal exponents of 0 to 14, or by 13 against square-root exponents of 0 or less, so the difference is never negative"

[[coverage.exclude]]
module = "setup_schedule_pkg"
text = ["(input int index)"]
reason = "functions of a constant index, called only for localparams and generate conditions, so they run at elaboration and never in simulation"
