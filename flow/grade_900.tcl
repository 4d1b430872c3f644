# the 900 MHz grade's settings, where they differ from release 1.1's
