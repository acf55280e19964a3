# Cases of flow/route_def.py

`make route-def-cases` (flow/flow.mk) runs these. They were written by hand for the
script's checks.

| File | Expected |
| --- | --- |
| grt.def | `hold` makes clknet_1 a special net with both pins, its met3 patch as a special wire, and no regular entry; `splice` of that held DEF gives back the regular entry unchanged |
| bad_count.def | `hold` stops: NETS declares 3 entries and holds 2 |
| routed_unheld.def | `splice` stops: clknet_1 was routed as a regular net, so the trunk was not held |
