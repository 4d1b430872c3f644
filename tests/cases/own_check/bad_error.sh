#!/bin/sh
# a listed failure and a line that the check could not read
echo "grp: intended +0.0 ps"; echo "FAIL grp balance: balance -22.8 ps"; echo "FAIL 1 figures out of limits"
echo "ERROR slack.txt:3: cannot read it"
exit 1
