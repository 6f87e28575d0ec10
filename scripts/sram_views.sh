#!/bin/sh
# Run-time views of the SRAM macros, written to the folder given (build/acq/views).
set -eu

out=${1:-build/acq/views}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  # the 0.04 ns limit on the address and mask buses is met by no cell of the
  # kit and stops repair_design; the SDC's max transition binds those pins
  sed '/^ *max_transition *: *0\.04 *;/d' \
    "$kit/lib/${macro}_TT_1p8V_25C.lib" >"$out/$macro.lib"

  # the kit's LEF has no antenna values, so the router would never protect
  # the nets into the macro: give each input the gate area of a small cell
  sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' \
    "$kit/lef/$macro.lef" >"$out/$macro.lef"
done
