# Exceptions of the frozen table of ECO 2, written by eco/frozen_except.py (make eco2_except)
# after ECO 2's layout pass; none before it.
[frozen]
reason = "ECO 2 removes the cells of the replaced cones"
except = []
