# sourced by the clock repair stage
# hold repair may insert buffers up to 40% of the cells: on the first full tree, with budgets still counted from a
# register 40 ps early, it reached the resizer's default share at 9,476 buffers (+0.9% of area) with 5,352 endpoints
# to mend, 935 of them scan links between the window's gated branches
set hold_max_buffer_percent 40
