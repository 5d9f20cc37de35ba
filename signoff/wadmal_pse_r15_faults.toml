# Faults for release 1.5's sign-off configuration, which includes this file beside the locked limits:
#   include = ["signoff/wadmal_pse.limits.toml", "signoff/wadmal_pse_r15_faults.toml"]
# The patch applies to rtl/ at the root of the copy. A configuration that judges a copy in the
# build folder plants it there instead, as release 1.4's does:
#   build = "patch -p1 -s -d build/r14/src < tests/faults/status_order_not_taken.patch"

# STATUS.ORDER_ERROR takes no order event. The bench's check that a dropped brick finds its error
# bit clear fails first, at the second drop of the errors run's order case (runs/faults-u1.rst).
[[fault]]
name = "status_order_not_taken"
patch = "tests/faults/status_order_not_taken.patch"
fails = "bench:run/test=errors,seed=5"
