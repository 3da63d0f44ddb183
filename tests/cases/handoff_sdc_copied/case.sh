# the engine's own functional constraints, copied as they stand
cp constraints/pipit_engine.func.sdc $OUT
