# Traced length of chain 9 nine flip-flops short, as a trace that missed the ECO's registers
BEGIN { FS = OFS = "=" }
$1 == "+chain_length_9" { $2 -= 9 }
{ print }
