# expect: text before the NETS entries differs
# One power stripe of the special nets is moved.
/^SPECIALNETS/,/^END SPECIALNETS/ s/STRIPE ( 149584 70754 )/STRIPE ( 149585 70754 )/
