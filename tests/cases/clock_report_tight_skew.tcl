# Tighter than any tree through the hierarchy can meet, so the report must fail on it.
dict set limits skew 0.05
