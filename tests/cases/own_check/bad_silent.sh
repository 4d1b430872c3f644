#!/bin/sh
# the check fails and prints nothing
exit 1
