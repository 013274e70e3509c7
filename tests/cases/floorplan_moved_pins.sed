# Deliberate bad case for the floorplan check, on revision B's top floorplan: a north pin moved by up to 1 um, an
# east pin raised past its neighbours, an east pin 100 um inside the edge, a south pin in the eastern strip and a
# west pin renamed.
/- tri0_req_valid + NET/,/FIXED/s/FIXED ( \([0-9]*\)[0-9][0-9][0-9] /FIXED ( \1576 /
/- umm0_req_addr\[0\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]\([0-9]*\) /FIXED ( \1 2\2 /
/- umm1_req_valid + NET/,/FIXED/s/FIXED ( 4\([0-9]*\) /FIXED ( 3\1 /
/- miss_valid + NET/,/FIXED/s/FIXED ( [0-9]*\([0-9][0-9][0-9][0-9]\) /FIXED ( 48\1 /
s/^\( *- \)reg_req + NET reg_req /\1reg_request + NET reg_request /
