# expect: held net _0001_ differs
# One patch of a held net is moved by a grid step, as the incremental
# router does to a neighbour.
/^    - _0001_ /,/;$/ s/( 98253 7065 ) RECT/( 98254 7065 ) RECT/
