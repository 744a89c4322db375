# Keflavik-DPD reference model
