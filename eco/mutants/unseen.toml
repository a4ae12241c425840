[[mutant]]
name = "hresp_hold_without_hresp"
line = 72
old = "(ahb_hresp & ~ahb_hreadyout)"
new = "~ahb_hreadyout"
what = "ahb_hresp stuck at 1 in the second-cycle term. ahb_hreadyout is 0 only in the first ERROR cycle, where ahb_hresp is always 1, so no output can differ"
