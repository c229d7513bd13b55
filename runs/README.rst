Runs
====

``runs.csv`` holds one row a run. WNS, TNS and hold are the router's own
figures at the last stage reached (extracted wires from the ECO stage on),
at SS for setup and FF for hold, over both modes from lane-2 and top-7 on.
Overflow is that of the last global route, the DRC count that of the last
detailed route, and the area the router's design area, lanes included at the
top. The sign-off columns are the worst setup and hold of sign-off's
``slack`` group where it ran on that layout.
