# Hand-off: views, merged layout and manifest from one make signoff run
