# Registers of release 2.2 that the change reads, by their stored value, and the functions of them that the change
# list takes from existing nets. The search lists every net equal to a target or to its inverse.
VARS = {f"a{bit}": f"u_apb.held_address[{bit}]" for bit in range(11)}
VARS.update({
    "write": "u_apb.held_write",
    "data0": "u_apb.held_wdata[0]",
    "state0": "u_regs.state[0]",
    "state1": "u_regs.state[1]",
    "request": "u_regs.request_sync.second_stage",
    "apb_active": "u_regs.apb_active_sync.second_stage",
    "apb_started": "u_regs.apb_started",
    "in_reset": "u_regs.core_in_reset",
    "centre": "u_adapt.u_tap_bank.centre_load[1]",
    "replica": "u_adapt.reset_replica[0]",
})

# IDLE is state 1, and a request counts once presetn has been seen high.
page = "(~a10 & ~a9 & ~a8 & ~a7 & ~a6 & ~a5 & ~a4)"
TARGETS = {
    "perform": "~state1 & state0 & request & (apb_active | apb_started)",
    "page a[8:4] = 0": "~a8 & ~a7 & ~a6 & ~a5 & ~a4",
    "register space": "~a10 & ~a9",
    "word 11": page + " & a3 & ~a2 & a1 & a0",
    "a0": "a0",
    "a1": "a1",
    "a2": "a2",
    "a3": "a3",
    "write": "write",
    "data0": "data0",
    "in_reset": "in_reset",
    "centre": "centre",
    "replica": "replica",
}

# No net of release 2.2 decodes 0x02C, so the change list builds it.
ABSENT = ["word 11"]


# Upper address bits are 0 in three samples of four, so that decodes of the register page are seen often.
def SAMPLES(generator, words):
    import numpy

    def draw():
        return generator.integers(0, 2**64, words, dtype=numpy.uint64)

    high = draw() | draw()
    return {f"u_apb.held_address[{bit}]": draw() if bit < 4 else draw() & ~high for bit in range(11)}
