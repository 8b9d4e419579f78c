# expect: has no END NETS
# The NETS section is cut off.
/^END NETS$/d
