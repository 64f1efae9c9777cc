# XPIC: cross-polar interference canceller

The XPIC block despreads the chips of both polarizations of the terminal
demodulator, estimates the coupling between them from the frame headers, and
subtracts the estimated cross-polar part from each despread symbol. It is one
flat level, `xpic`, with six SRAMs, built in IHP SG13G2 at 115 MHz.

## RTL freeze

The RTL is frozen at the commit that declares it (see the history: "Declare RTL
freeze"). From then on every RTL change names its reason in its commit.

The rest of this page is written as the sign-off runs land.
