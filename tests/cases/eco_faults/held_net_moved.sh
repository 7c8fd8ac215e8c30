#!/bin/sh
# deliberate test bug: the first routed net of the edited DEF, which the ECO must hold, gets one
# wire on another layer. The route stage's splice must find that net changed.
set -e
def=build/eco/mask_key/layout/eco_edit.def
awk '/^NETS /{inside=1} inside && !done && /\+ ROUTED met2 \(/ {sub(/\+ ROUTED met2 \(/, "+ ROUTED met3 ("); done=1} {print}' \
  $def > $def.edited
! cmp -s $def $def.edited
mv $def.edited $def
