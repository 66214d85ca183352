#!/bin/sh
# ============================================================================
# openroad.sh
# OpenROAD for every stage of the flow, with address-space randomization off
# ============================================================================
#
# The repairs order some of the cells and nets that they add and remove by
# their addresses in memory, and so by the process's random address-space
# layout. The database then gives the same cells and nets other ids from one
# process to the next, the DEF being the same, and the detailed router, which
# walks them in id order, routes differently (runs r17 and r18). With the
# layout fixed, a stage repeats its database byte for byte.
# Where the system refuses the fixed layout, OpenROAD runs as it is, with a
# warning, and the stage may then not repeat.
if setarch "$(uname -m)" -R true 2>/dev/null; then
  exec setarch "$(uname -m)" -R openroad "$@"
fi
echo "openroad.sh: address-space randomization cannot be turned off here; this stage may not repeat" >&2
exec openroad "$@"
