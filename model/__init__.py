"""Canal-RMF reference model package."""
