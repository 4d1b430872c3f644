#!/bin/sh
# a listed failure, and make finds no rule for an input
echo "FAIL grp balance: balance -22.8 ps"
echo "make[1]: *** No rule to make target 'build/flow/final.def', needed by 'skew'.  Stop."
exit 2
