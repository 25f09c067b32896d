# The layout of both levels is closed at the 133 MHz grade's period, so that the one database
# signs off at both grades (the plan, section Speed grade). The functional SDCs read PERIOD; the
# 120 MHz sign-off configurations leave it unset, and the SDCs then take 8.333 ns.
set ::PERIOD 7.5
