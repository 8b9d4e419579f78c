# expect: the nets differ in name or order
# A held net with no wiring is left out of the NETS section.
/^    - _1864_ + USE SIGNAL ;$/d
