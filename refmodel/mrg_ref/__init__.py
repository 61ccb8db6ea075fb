"""Reference model of the partial-write merge block."""
