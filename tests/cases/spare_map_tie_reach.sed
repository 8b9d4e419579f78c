# expect: ^FAIL tie net tie_spare_g03\S* also reaches _1865_ A
# A functional gate's input is joined to a spare group's tie net, where it
# would be held low.
s/( tie_spare_g03 L )/& ( _1865_ A )/
