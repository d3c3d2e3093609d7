# -----------------------------------------------------------------------------
# floating_supply.sed : placed DEF with no cell on the VDD net
# -----------------------------------------------------------------------------
# Applied with sed -f to the placed DEF. It drops the connection of every
# instance's VDD pin from the VDD special net.
s/^    - VDD ( PIN VDD ) ( \* VDD ) + USE POWER/    - VDD ( PIN VDD ) + USE POWER/
