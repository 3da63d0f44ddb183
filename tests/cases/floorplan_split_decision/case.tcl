# The low half of the even bank's middle decision block turned to R0, so its
# pins face away from the block's channel.
set inst [$block findInst {u_banks.gen_bank\[0\].u_decision.gen_block\[1\].u_low}]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
