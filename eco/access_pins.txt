# Pins at which the hold ECO's detailed route stopped with DRT-1231 on the rebuilt release database. Their nets lose
# their wires before the route starts.
u_sequencer/avail\[9\]$_DFFE_PP_/SI
