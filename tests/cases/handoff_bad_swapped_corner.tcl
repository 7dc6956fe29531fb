# Swapped corners for the hand-off check
# Read the FF model where the SS model belongs, and the SS model at FF.
set models [dict create SS [dict get $models FF] FF [dict get $models SS]]
