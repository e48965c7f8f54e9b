# Exceptions of ECO 1's frozen table, written by eco/eco1/frozen_except.py (make eco1_except)
[frozen]
except = []
