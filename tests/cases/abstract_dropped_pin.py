# expect: pins_present
# The PIN of db_valid is left out of the abstract.
start = lines.index("  PIN db_valid")
end = lines.index("  END db_valid")
del lines[start:end + 1]
