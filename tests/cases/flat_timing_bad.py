#!/usr/bin/env python3
# Damaged partition parasitics: drop the first nets of a SPEF

from damaged_copy import drop_spef_nets

drop_spef_nets(20)
