#!/bin/sh
# one of two listed failures is shown
echo "grp: intended +0.0 ps"; echo "FAIL grp balance: balance -22.8 ps"; echo "FAIL 1 figures out of limits"
exit 1
