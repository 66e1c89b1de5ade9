# two Flagstone-TXDFE macros abutted east to west, as the chip places them, for the design rules at the seam
# only drc serves here (signoff run signoff/txdfe_pair.toml --only drc, by make pair-drc): the pair has no RTL,
# bench or constraints of its own, and each macro is signed off by signoff/txdfe.toml
kind = "block"
kit = "asap7"
design = "designs/txdfe_pair.json"

# the hand-off abstract and GDS of the macro (make handoff); drc reads no timing view, so the macro's Liberty
# models are not named here, and the pair's rules can be checked before the models are written
[[macro]]
name = "txdfe"
lef = "build/handoff/txdfe.lef"
gds = "build/handoff/txdfe.gds"

# the capture SRAMs inside each macro, as the macro's own configuration names them
[[macro]]
name = "fakeram_256x64"

# the pair's database and GDS (make pair)
[files]
odb = "build/pair/txdfe_pair.odb"
gds = "build/pair/txdfe_pair.gds"
