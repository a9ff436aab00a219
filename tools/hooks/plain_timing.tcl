# timing as sign-off reads it, on tables alone, without the crosstalk aim that the database keeps
set_signoff_aim -off
set_signoff_parts -reset
