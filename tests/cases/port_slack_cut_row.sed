# Cuts the slack figure and the points off the first output setup row of a sign-off timing table.
0,/^slack\tmax\toutput setup/s/^\(slack\tmax\toutput setup\t1\)\t.*$/\1/
